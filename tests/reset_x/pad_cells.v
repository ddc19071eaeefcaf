// ==============================================================================
// pad_cells.v    Bond pad without logic for the netlist check
// ==============================================================================

module bondpad_70x70 (pad);
    inout pad;
endmodule
