// Sizing of the six-way engine (releases 1.1 and 1.2): six cuckoo ways a slice, 52 macros in all,
// and its test port identification code (version 1, part A5E1). One sizing file is compiled a
// product, ahead of rtl/mapping_pkg.sv, which reads both values from this package.
package mapping_sizing_pkg;

  localparam int WAYS = 6;
  localparam logic [31:0] IDCODE = 32'h1A5E_1001;

endpackage
