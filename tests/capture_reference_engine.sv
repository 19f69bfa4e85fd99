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

  logic [31:0] scan_out;

  // the RTL with the inputs of the scan harness; the resets are the bench's, to give the registers
  // that no chain holds a known value before the first deposit
  mapping_engine rtl (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (rst_n),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       ('0),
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
