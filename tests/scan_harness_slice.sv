`ifndef SCAN_HARNESS_SLICE
`define SCAN_HARNESS_SLICE mapping_slice
`endif

module scan_harness #(
  parameter int CHAINS = 8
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
    if (CHAINS != 8) begin
      $error("the slice has 8 chains, the bench was built for %0d", CHAINS);
    end
  end

  // the slice has clk alone: the tester's clock through enable bit 0, which the bench changes only
  // while the clock is low; the other enables, tms and tdi have no pin here, and tdo and tdo_en read 0
  logic clk;

  assign clk = shift_clock & clock_enable[0];
  assign clock_pins = {2'b00, clk};
  assign tdo = 1'b0;
  assign tdo_en = 1'b0;

  // scan enable from the bench, the registered test mode (bist_mode) at 1, every other input at 0
  // the capture bench renames the netlist's module, to compile the RTL beside it
  `SCAN_HARNESS_SLICE dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .req_valid      ('0),
    .req_addr0      ('0),
    .req_addr1      ('0),
    .req_index      ('0),
    .req_reident    (1'b0),
    .rsp_src_valid  (),
    .rsp_src_index  (),
    .rsp_src_addr   (),
    .rsp_src_fail   (),
    .rsp_src_new    (),
    .rsp_src_credit (1'b0),
    .rsp_dst_valid  (),
    .rsp_dst_index  (),
    .rsp_dst_addr   (),
    .rsp_dst_fail   (),
    .rsp_dst_new    (),
    .rsp_dst_credit (1'b0),
    .log_valid      (),
    .log_data       (),
    .log_credit     (1'b0),
    .log_hold       (1'b0),
    .cfg_hash_keys  ('0),
    .cfg_feistel_key('0),
    .cfg_keyed      (1'b0),
    .cfg_epoch      ('0),
    .cfg_commit     (1'b0),
    .cfg_slice      ('0),
    .status_idle    (),
    .status_active  (),
    .status_live    (),
    .status_stash   (),
    .status_full    (),
    .bist_mode      (1'b1),
    .bist_start     (1'b0),
    .bist_done      (),
    .bist_fail      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
