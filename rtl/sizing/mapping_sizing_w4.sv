// Sizing of the four-way derivative: four cuckoo ways a slice, 36 macros in all, its test port
// identification code (version 1, part A5E2), and its fill cap in sixteenths of a slice's entries.
// At 7/8 (896 entries) the top bench's workload accepted 0.9883 descriptors a cycle: in the last
// 250 cycles before the first slice reached the cap, inserts of about 1.5 moves each held its
// in-flight window full and credits back. At 13/16 (832 entries) it accepted 1.0000, with 0.649
// moves and 3.111 SRAM cycles an insert over the last eighth of the fill (Mapping engine
// specification, Derivative W4). One sizing file is compiled a product, ahead of
// rtl/mapping_pkg.sv, which reads these values from this package.
package mapping_sizing_pkg;

  localparam int WAYS = 4;
  localparam logic [31:0] IDCODE = 32'h1A5E_2001;
  localparam int FILL_CAP_SIXTEENTHS = 13;

endpackage
