`ifndef FAKEREGFILE_STUCK_BIT_VH
`define FAKEREGFILE_STUCK_BIT_VH

  // injected fault for the memory test's failing runs: bit 17 of row 7'h5a stuck at 1, in the one
  // instance named by +fault_macro
`include "tests/cases/fault_macro_select.vh"

  function automatic [63:0] written(input [63:0] data, input [6:0] address);
    written = data | ((faulty && address == 7'h5a) ? 64'h2_0000 : 64'h0);
  endfunction

`endif
