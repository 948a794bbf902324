// Coarse clock gate at the top of a unit's branch, on the kit's integrated cell
module einj_branch_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

// LVT and of the x5 drive, because each gate drives the long wire to the
// middle of its branch (an x2 gave 51 ps and a 104 ps slew at SS)
ICGx5_ASAP7_75t_L u_cell (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
);

endmodule
