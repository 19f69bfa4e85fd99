`timescale 1ns/1ps

module bist_tap_tb;

  // ways of the netlist under test; the build gives it where the netlist predates the package
  parameter int WAYS = mapping_pkg::WAYS;
  // identification code expected at the port; revision B's netlist reads 32'h2A5E_1001
  parameter logic [31:0] IDCODE = 32'h1A5E_1001;

  localparam real CLK_NS = 1.176;
  localparam real RING_NS = 5.0;
  localparam real TCK_NS = 20.0;
  localparam int RESET_CYCLES = 16;
  localparam int STATUS_BITS = 8 * WAYS + 5;
  localparam int SLICE_MACROS = 2 * WAYS;
  localparam int TRAILER_BITS = 8;
  localparam int SHIFT_BITS = STATUS_BITS + TRAILER_BITS > 32 ? STATUS_BITS + TRAILER_BITS : 32;
  // the integration notes' wait in Run-Test/Idle, then status reads until done; each read shifts
  // ones in behind the register, which must come out exactly at its length
  localparam int RUN_TCK = 200;

  localparam int STATUS_POLLS = 20;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam int IDCODE_TRAILER_BITS = 8;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;
  logic         test_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic [127:0] s_desc_tdata;
  logic [0:0]   s_desc_tuser;
  logic         s_desc_tvalid;
  logic         s_desc_tready;
  logic [127:0] m_desc_tdata;
  logic [3:0]   m_desc_tuser;
  logic         m_desc_tvalid;
  logic         m_desc_tready;
  logic [63:0]  m_log_tdata;
  logic         m_log_tvalid;
  logic         m_log_tready;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic         ring_in_start;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_start;

  mapping_engine dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_NS / 2.0) tck = ~tck;
  end

  int errors;

  function automatic string macro_name(int flag);
    string tops [4] = '{"buffered descriptor bits", "source results", "destination results", "log queue"};
    int macro;
    if (flag < 4 * SLICE_MACROS) begin
      macro = flag % SLICE_MACROS;
      if (macro < WAYS) begin
        return $sformatf("slice %0d forward way %0d", flag / SLICE_MACROS, macro);
      end
      return $sformatf("slice %0d reverse way %0d", flag / SLICE_MACROS, macro - WAYS);
    end
    return $sformatf("top %s", tops[flag - 4 * SLICE_MACROS]);
  endfunction

  function automatic string hex32(logic [31:0] value);
    string digits;
    digits = $sformatf("%h", value);
    return {"32'h", digits.toupper()};
  endfunction

  // test port: tms and tdi change on the falling edge, tdo is read on the rising edge
  task automatic tap_step(logic mode, logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle through Shift-IR and Update-IR back to Run-Test/Idle
  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    logic       unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) begin
      $display("Capture-IR gave %b, expected 0001", captured);
      errors++;
    end
  endtask

  // from Run-Test/Idle through Capture-DR, Shift-DR and Update-DR back to Run-Test/Idle
  task automatic tap_data(int length, logic [SHIFT_BITS-1:0] data_in, output logic [SHIFT_BITS-1:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // ones shifted in behind the identification register must come out exactly after its 32 bits
  task automatic read_idcode(string where);
    logic [SHIFT_BITS-1:0] value;
    tap_data(32 + IDCODE_TRAILER_BITS, '1, value);
    $display("%0.1f ns: IDCODE %s %s", $realtime, where, hex32(value[31:0]));
    if (value[31:0] !== IDCODE) begin
      $display("IDCODE read %s, expected %s", hex32(value[31:0]), hex32(IDCODE));
      errors++;
    end
    if (value[32 +: IDCODE_TRAILER_BITS] !== '1) begin
      $display("IDCODE is not 32 bits long: %b follows its bits", value[32 +: IDCODE_TRAILER_BITS]);
      errors++;
    end
  endtask

  initial begin
    logic [SHIFT_BITS-1:0]  value;
    logic                   done;
    logic [STATUS_BITS-2:0] flags;
    int                     polls;

    // bring-up with both resets at their minimum length and the test port reset by tms
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_desc_tdata = '0;
    s_desc_tuser = '0;
    s_desc_tvalid = 1'b0;
    m_desc_tready = 1'b1;
    m_log_tready = 1'b1;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        ring_rst_n = 1'b1;
      end
      tap_reset();
    join

    // +idcode_only: the identification register after the reset and after its instruction, and no run
    if ($test$plusargs("idcode_only")) begin
      read_idcode("after the TAP reset");
      tap_instruction(IR_IDCODE);
      read_idcode("after loading IDCODE");
      if (errors == 0) begin
        $display("IDCODE PASS %s after the TAP reset and after loading IDCODE", hex32(IDCODE));
      end else begin
        $error("IDCODE FAIL: %0d errors", errors);
      end
      $finish;
    end

    // the identification register shows the port working before the run
    tap_data(32, '0, value);
    if (value[31:0] !== IDCODE) begin
      $display("IDCODE read %s, expected %s", hex32(value[31:0]), hex32(IDCODE));
      errors++;
    end

    // no run has been made since the reset
    tap_instruction(IR_BIST_STATUS);
    tap_data(STATUS_BITS + TRAILER_BITS, '1, value);
    if (value[STATUS_BITS-1:0] !== '0 || value[STATUS_BITS +: TRAILER_BITS] !== '1) begin
      $display("BIST_STATUS before the run read %b, expected %0d zeros then ones", value, STATUS_BITS);
      errors++;
    end

    // the procedure of the integration notes, Memory test
    test_mode = 1'b1;
    tap_reset();
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, SHIFT_BITS'(1), value);
    if (value[0] !== 1'b0) begin
      $display("BIST_CTRL captured %b, expected 0", value[0]);
      errors++;
    end
    $display("%0.1f ns: run requested", $realtime);
    repeat (RUN_TCK) @(posedge tck);

    tap_instruction(IR_BIST_STATUS);
    done = 1'b0;
    polls = 0;
    while (done !== 1'b1 && polls < STATUS_POLLS) begin
      tap_data(STATUS_BITS + TRAILER_BITS, '1, value);
      done = value[0];
      flags = value[STATUS_BITS-1:1];
      polls++;
      if (value[STATUS_BITS +: TRAILER_BITS] !== '1) begin
        $display("BIST_STATUS is not %0d bits long: %b follows its bits", STATUS_BITS, value[STATUS_BITS +: TRAILER_BITS]);
        errors++;
      end
    end
    $display("%0.1f ns: BIST_STATUS %b after %0d reads (fail flags %0d down to 0, done)", $realtime, value[STATUS_BITS-1:0], polls,
             STATUS_BITS - 2);

    if (done !== 1'b1) begin
      $display("done is %b after %0d status reads", done, polls);
      errors++;
    end
    for (int flag = 0; flag < STATUS_BITS - 1; flag++) begin
      if (flags[flag] !== 1'b0) begin
        $display("fail flag %0d (status bit %0d, %s) is %b", flag, flag + 1, macro_name(flag), flags[flag]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("BIST PASS: done, and all %0d macros passed March C-", STATUS_BITS - 1);
    end else begin
      $error("BIST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50_000;
    $error("watchdog: no result within 50 us");
    $finish;
  end

endmodule
