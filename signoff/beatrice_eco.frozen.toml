# Written by eco/eco.tcl: the start cells that the patch of revision 1.1 removes, and its new
# flop, a new sink of the clock tree
[frozen]
reason = "revision 1.1 sweeps the cells that its patch leaves dead, and the new flop of STATUS bit 8 joins the pixel clock tree"
except = [
  "_09626_",
  "_10046_",
  "_10048_",
  "_10049_",
  "_10050_",
  "_10054_",
  "_11234_",
  "_11250_",
  "_11254_",
  "_11276_",
  "_11287_",
  "_11299_",
  "_11311_",
  "_11322_",
  "_11341_",
  "_11351_",
  "_11376_",
  "_11382_",
  "_11420_",
  "_11422_",
  "_11423_",
  "_11450_",
  "_11451_",
  "_11499_",
  "_11554_",
  "_11555_",
  "_11607_",
  "_11608_",
  "_11723_",
  "_11728_",
  "_11729_",
  "_11732_",
  "_11733_",
  "_11736_",
  "_11743_",
  "_11745_",
  "_11746_",
  "_11747_",
  "_11784_",
  "_11786_",
  "_11789_",
  "_11790_",
  "_11791_",
  "_11796_",
  "_11797_",
  "_11834_",
  "_11835_",
  "_11836_",
  "_11837_",
  "_11838_",
  "_11839_",
  "_11840_",
  "_11844_",
  "_11873_",
  "_11878_",
  "_11880_",
  "_11885_",
  "_11891_",
  "_11892_",
  "_11920_",
  "fanout12693",
  "rebuffer5830",
  "rebuffer5832",
  "rebuffer5833",
  "rebuffer5836",
  "rebuffer5837",
  "rebuffer6110",
  "rebuffer6111",
  "rebuffer6117",
  "rebuffer6118",
  "rebuffer6119",
  "rebuffer6314",
  "u_pix_regs.status\\[8\\]$_DFF_PN0_",
]
