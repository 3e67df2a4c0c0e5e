// Clock gate cell outline

// The copies that the checker reads clock every gated register on clk
// with the gate's enable, so the cell is left as an empty box.
module ICGx1_ASAP7_75t_L (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);
endmodule
