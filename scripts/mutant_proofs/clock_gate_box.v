// ===========================================================================
// clock_gate_box.v    empty clock gate cell for the proof reader
// ===========================================================================

(* blackbox *)
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);
endmodule
