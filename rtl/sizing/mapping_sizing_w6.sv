// Sizing of the six-way engine (releases 1.1 and 1.2): six cuckoo ways a slice, 52 macros in all,
// its test port identification code (version 1, part A5E1), and its fill cap in sixteenths of a
// slice's entries (14, the 7/8 set from the six-way's measured move counts). One sizing file is
// compiled a product, ahead of rtl/mapping_pkg.sv, which reads these values from this package.
package mapping_sizing_pkg;

  localparam int WAYS = 6;
  localparam logic [31:0] IDCODE = 32'h1A5E_1001;
  localparam int FILL_CAP_SIXTEENTHS = 14;

endpackage
