// Sizing of the six-way engine: six cuckoo ways a slice, 52 macros in all, its test port
// identification code (version 1, part A5E1), and its fill cap in sixteenths of a slice's entries.
// At 13/16 (1,248 entries) each of 250 fill streams (make fill-cap) accepts a descriptor in every
// cycle of its window, and at 14/16 nine do not (Mapping engine specification, Fill cap). One sizing
// file is compiled a product, ahead of rtl/mapping_pkg.sv, which reads these values from this package.
package mapping_sizing_pkg;

  localparam int WAYS = 6;
  localparam logic [31:0] IDCODE = 32'h1A5E_1001;
  localparam int FILL_CAP_SIXTEENTHS = 13;

endpackage
