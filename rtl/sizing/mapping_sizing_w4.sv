// Sizing of the four-way derivative: four cuckoo ways a slice, 36 macros in all, its test port
// identification code (version 1, part A5E2), and its fill cap in sixteenths of a slice's entries.
// At 11/16 (704 entries) each of 250 fill streams (make fill-cap) accepts a descriptor in every cycle
// of its window, and at 12/16 one stream loses 3 cycles (Mapping engine specification, Fill cap). One
// sizing file is compiled a product, ahead of rtl/mapping_pkg.sv, which reads these values from this
// package.
package mapping_sizing_pkg;

  localparam int WAYS = 4;
  localparam logic [31:0] IDCODE = 32'h1A5E_2001;
  localparam int FILL_CAP_SIXTEENTHS = 11;

endpackage
