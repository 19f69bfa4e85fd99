// pins of every instance at its last clock edge, recorded while a testbench sets watch, so that the
// bench can account for table accesses without a hierarchical name
package fakeram_256x64_pins;

  typedef struct {
    string     name;
    bit        fresh;
    bit        ce;
    bit        we;
    bit [7:0]  addr;
    bit [63:0] data;
  } access_t;

  bit      watch;
  access_t access [$];

  function automatic int add(string name);
    access_t entry;
    entry.name = name;
    entry.fresh = 1'b0;
    access.push_back(entry);
    return access.size() - 1;
  endfunction

endpackage

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

`include "tests/cases/fakeram_stuck_bit.vh"

  reg [63:0] storage [0:255];
  int        pins_entry;

  // registered read; the output holds while the macro is idle or writing
  always @(posedge clk) begin
    if (ce_in && we_in)
      storage[addr_in] <= written(wd_in, addr_in);
    if (ce_in && !we_in)
      rd_out <= storage[addr_in];
  end

  initial pins_entry = fakeram_256x64_pins::add($sformatf("%m"));

  always @(posedge clk)
    if (fakeram_256x64_pins::watch)
      fakeram_256x64_pins::access[pins_entry] = '{fakeram_256x64_pins::access[pins_entry].name, 1'b1, ce_in, we_in,
                                                 addr_in, wd_in};

endmodule
