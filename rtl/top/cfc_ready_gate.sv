// ----------------------------------------------------------------------------
// cfc_ready_gate.sv
// Host request ready gate at the port pins
// ----------------------------------------------------------------------------

// A module of its own, so that synthesis maps it alone and cannot fold the
// port's ready terms into the path from rsp_ready to req_ready, which the
// host budgets leave 20% of the period
(* keep_hierarchy *)
module cfc_ready_gate (
  input  logic free,
  input  logic move,
  input  logic rsp_ready,
  output logic ready
);

  assign ready = free | (move & rsp_ready);

endmodule
