// Sizing of the four-way derivative: four cuckoo ways a slice, 36 macros in all, and its test port
// identification code (version 1, part A5E2). One sizing file is compiled a product, ahead of
// rtl/mapping_pkg.sv, which reads both values from this package.
package mapping_sizing_pkg;

  localparam int WAYS = 4;
  localparam logic [31:0] IDCODE = 32'h1A5E_2001;

endpackage
