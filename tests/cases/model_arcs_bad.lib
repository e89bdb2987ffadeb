/* Partition timing view with missing arcs and a late setup time */
library (tsa_partition_bad) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);

  cell ("tsa_partition") {
    pin("core_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("157.5");
        }
        cell_fall(scalar) {
          values("156.3");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("208.9");
        }
        cell_fall(scalar) {
          values("209.0");
        }
      }
    }

    /* The setup time lies hundreds of ps above any layout's, and the hold arc is left out */
    pin("ev_valid") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("500.0");
        }
        fall_constraint(scalar) {
          values("500.0");
        }
      }
    }
  }
}
