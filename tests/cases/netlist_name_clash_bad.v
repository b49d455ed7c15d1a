// A bad input for scripts/check_netlist.py --names: the buffer and its output net share one name, as the
// isolated macro taps of commit 8dd1e76 did, which a Verilog reader refuses.
module ndpsync (core_clk,
    macro_clk);
 input core_clk;
 output macro_clk;

 wire macro_tap_1;

 BUFx12f_ASAP7_75t_L macro_tap_1 (.A(core_clk),
    .Y(macro_tap_1));
 BUFx12f_ASAP7_75t_L macro_clock_buffer (.A(macro_tap_1),
    .Y(macro_clk));
endmodule
