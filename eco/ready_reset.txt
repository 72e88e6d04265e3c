# REGISTERS WHOSE NEXT STATE CHANGES
cone u_ingest.tready_q$_SDFF_PP0_
cone u_csr.s_axil_awready$_DFF_P_
cone u_csr.s_axil_wready$_DFF_P_
cone u_csr.s_axil_arready$_DFF_P_

# REGISTERS THAT SYNTHESIS NAMES BY ANOTHER CELL KIND (LAYOUT NAME, NEW NAME)
renamed u_csr.s_axil_awready$_DFF_P_ u_csr.s_axil_awready$_SDFF_PP0_
renamed u_csr.s_axil_wready$_DFF_P_ u_csr.s_axil_wready$_SDFF_PP0_
renamed u_csr.s_axil_arready$_DFF_P_ u_csr.s_axil_arready$_SDFF_PP0_

# NEW REGISTERS AND THEIR CLOCKS
