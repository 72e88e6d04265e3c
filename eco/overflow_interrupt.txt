# REGISTERS WHOSE NEXT STATE CHANGES
cone u_csr.irq$_SDFF_PP0_
cone u_csr.s_axil_rdata[0]$_DFFE_PP_
cone u_csr.s_axil_rdata[2]$_DFFE_PP_

# NEW REGISTERS AND THEIR CLOCKS
flop u_csr.overflow_irq_enable$_DFFE_PP_ axil_clk
flop u_csr.overflow_irq_clear$_DFF_P_ axil_clk
flop u_csr.overflow_clear_seen$_SDFF_PP0_ clk
flop u_csr.overflow_pending$_SDFF_PP0_ clk
