// Sizing of the four-way derivative: four cuckoo ways a slice, 36 macros in all, its test port
// identification code (version 1, part A5E2), and its fill cap in sixteenths of a slice's entries.
// At 7/8 (896 entries) the top bench's workload missed one descriptor a cycle on ten of eleven
// seeds, and at 13/16 (832 entries) on two, as inserts of more moves held the in-flight window full
// near the cap. At 12/16 (768 entries) every seed accepted one descriptor a cycle, with at most
// 2.682 SRAM cycles an insert over the last eighth of the fill (Mapping engine specification,
// Derivative W4). One sizing file is compiled a product, ahead of rtl/mapping_pkg.sv, which reads
// these values from this package.
package mapping_sizing_pkg;

  localparam int WAYS = 4;
  localparam logic [31:0] IDCODE = 32'h1A5E_2001;
  localparam int FILL_CAP_SIXTEENTHS = 12;

endpackage
