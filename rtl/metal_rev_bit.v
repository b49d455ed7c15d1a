// One bit of the metal revision: a TIEHI and a TIELO of the kit side by side, the bit joined to one of them.
// A metal-only revision moves the bit to the other cell by changing the wiring alone; both cells stay in the
// layout, under dont_touch from synthesis on.
module metal_rev_bit #(
    parameter VALUE = 1'b0
) (
    output wire value
);

    (* dont_touch = "true" *) wire high;
    (* dont_touch = "true" *) wire low;

    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_high (.H(high));
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_low (.L(low));

    assign value = VALUE ? high : low;

endmodule
