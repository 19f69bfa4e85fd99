module tap_miter
  import mapping_pkg::*;
(
  input logic              tck,
  input logic              tms,
  input logic              tdi,
  input logic              bist_acknowledge,
  input logic [8*WAYS+4:0] bist_status
);

  logic tdo[2];
  logic tdo_en[2];
  logic bist_request[2];

  tap_port u_original (
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo[0]),
    .tdo_en          (tdo_en[0]),
    .bist_request    (bist_request[0]),
    .bist_acknowledge(bist_acknowledge),
    .bist_status     (bist_status)
  );

  tap_port_mutant u_mutant (
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo[1]),
    .tdo_en          (tdo_en[1]),
    .bist_request    (bist_request[1]),
    .bist_acknowledge(bist_acknowledge),
    .bist_status     (bist_status)
  );

  always_comb begin
    output_tdo: assert (tdo[0] == tdo[1]);
    output_tdo_en: assert (tdo_en[0] == tdo_en[1]);
    output_bist_request: assert (bist_request[0] == bist_request[1]);
  end

endmodule
