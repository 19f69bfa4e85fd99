module capture_reference (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       tck,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_en
);

  logic [7:0] scan_out;

  assign tdo = 1'b0;
  assign tdo_en = 1'b0;

  // the RTL with the inputs of the scan harness; the reset is the bench's, to give the registers
  // that no chain holds a known value before the first deposit
  mapping_slice rtl (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

endmodule
