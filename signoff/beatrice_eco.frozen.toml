# Written by eco/eco.tcl: the start cells that the patch of revision 1.1 removes, and its new
# flop, a new sink of the clock tree
[frozen]
reason = "revision 1.1 sweeps the cells that its patch leaves dead, and the new flop of STATUS bit 8 joins the pixel clock tree"
except = [
  "_10071_",
  "_10072_",
  "_10073_",
  "_10074_",
  "_10077_",
  "_11285_",
  "_11334_",
  "_11351_",
  "_11404_",
  "_11416_",
  "_11422_",
  "_11427_",
  "_11457_",
  "_11473_",
  "_11474_",
  "_11487_",
  "_11500_",
  "_11551_",
  "_11552_",
  "_11607_",
  "_11608_",
  "_11663_",
  "_11664_",
  "_11787_",
  "_11832_",
  "_11833_",
  "_11843_",
  "_11844_",
  "_11845_",
  "_11881_",
  "_11890_",
  "_11891_",
  "_11892_",
  "_11893_",
  "_11937_",
  "_11938_",
  "_11939_",
  "_11940_",
  "_11945_",
  "_11946_",
  "_11977_",
  "fanout10309",
  "fanout12816",
  "rebuffer12873",
  "rebuffer12874",
  "rebuffer5661",
  "rebuffer5662",
  "rebuffer5663",
  "rebuffer5665",
  "rebuffer5666",
  "rebuffer5667",
  "rebuffer5669",
  "rebuffer5670",
  "rebuffer5671",
  "rebuffer5674",
  "rebuffer5675",
  "u_pix_regs.status\\[8\\]$_DFF_PN0_",
]
