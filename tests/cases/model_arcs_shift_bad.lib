/* Tile shift view with missing arcs and a late scan_out */
library (tsa_tile_shift_bad) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);

  cell ("tsa_tile") {
    pin("scan_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("125.3");
        }
        cell_fall(scalar) {
          values("131.3");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("5002.2");
        }
        cell_fall(scalar) {
          values("6231.9");
        }
      }
    }

    /* The clock to output time lies hundreds of ps above any layout's, and the early arc is left out */
    pin("scan_out[0]") {
      direction : output;
      timing() {
        related_pin : "scan_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("1500.0");
        }
        cell_fall(scalar) {
          values("1500.0");
        }
      }
    }
  }
}
