module undriven_clock (core_clk);
  input core_clk;
  wire floating_clock;
  SDFHx2_ASAP7_75t_R held_flop (.CLK(floating_clock));
  BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk));
endmodule
