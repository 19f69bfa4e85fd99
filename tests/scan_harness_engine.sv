`ifndef SCAN_HARNESS_ENGINE
`define SCAN_HARNESS_ENGINE mapping_engine
`endif

module scan_harness #(
  parameter int CHAINS = 32
) (
  input  logic              shift_clock,
  input  logic [2:0]        clock_enable,
  output logic [2:0]        clock_pins,
  input  logic              scan_en,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  output logic              tdo_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  initial begin
    if (CHAINS != 32) begin
      $error("the engine has 32 chains, the bench was built for %0d", CHAINS);
    end
  end

  // each clock pin is the tester's clock through an enable of its own (bit 0 clk, 1 ring_clk,
  // 2 tck), which the bench changes only while the clock is low
  logic clk;
  logic ring_clk;
  logic tck;

  assign clk = shift_clock & clock_enable[0];
  assign ring_clk = shift_clock & clock_enable[1];
  assign tck = shift_clock & clock_enable[2];
  assign clock_pins = {tck, ring_clk, clk};

  // test mode at 1, scan enable from the bench, the resets released, tms and tdi held by the bench,
  // every other input at 0
  // the capture bench renames the netlist's module, to compile the RTL beside it
  `SCAN_HARNESS_ENGINE dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_desc_tdata  ('0),
    .s_desc_tuser  ('0),
    .s_desc_tvalid (1'b0),
    .s_desc_tready (),
    .m_desc_tdata  (),
    .m_desc_tuser  (),
    .m_desc_tvalid (),
    .m_desc_tready (1'b0),
    .m_log_tdata   (),
    .m_log_tvalid  (),
    .m_log_tready  (1'b0),
    .ring_in_data  ('0),
    .ring_in_valid (1'b0),
    .ring_in_start (1'b0),
    .ring_out_data (),
    .ring_out_valid(),
    .ring_out_start()
  );

endmodule
