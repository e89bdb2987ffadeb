// Test clock generator
module tsa_test_clocks #(
  parameter int STEP_CELLS = 13
) (
  input  logic       scan_clk,
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [4:0] group_core_clk,
  output logic [4:0] group_ring_clk
);

  localparam int CELLS = 4 * STEP_CELLS;

  // Build the delay line
  logic [CELLS:0] line;
  logic [4:0]     tap;

  assign line[0] = scan_clk;

  for (genvar index = 0; index < CELLS; index++) begin : g_line
    tsa_delay_cell u_cell (
      .a(line[index]),
      .y(line[index + 1])
    );
  end

  for (genvar step = 0; step <= 4; step++) begin : g_tap
    assign tap[step] = line[step * STEP_CELLS];
  end

  // Pick the shift tap or the capture tap
  logic [4:0] group_scan_clk;

  assign group_scan_clk[0] = tap[0];

  for (genvar group = 1; group <= 4; group++) begin : g_scan_mux
    tsa_clock_mux u_scan_mux (
      .clk0(tap[0]),
      .clk1(tap[group]),
      .select(scan_en),
      .clk_out(group_scan_clk[group])
    );
  end

  // Pick the functional or the test clock
  for (genvar group = 0; group <= 4; group++) begin : g_mode_mux
    tsa_clock_mux u_core_mux (
      .clk0(core_clk),
      .clk1(group_scan_clk[group]),
      .select(test_mode),
      .clk_out(group_core_clk[group])
    );

    tsa_clock_mux u_ring_mux (
      .clk0(ring_clk),
      .clk1(group_scan_clk[group]),
      .select(test_mode),
      .clk_out(group_ring_clk[group])
    );
  end

endmodule
