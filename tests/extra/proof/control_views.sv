// ==============================================================================
// control_views.sv    Iteration control with its flags as given or masked
// ==============================================================================

module control_plain (
`include "control_ports.svh"
);

  fit_control u_control (.*);

endmodule

module control_masked (
`include "control_ports.svh"
);

  // Flags of sets that are not full replaced by free values
  logic [1:0] flags_seen;

  assign flags_seen = (set_b_empty & set_full) | (free_flags & ~set_full);

  fit_control u_control (
    .set_b_empty (flags_seen),
    .*
  );

endmodule
