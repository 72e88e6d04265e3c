.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM
     - Macro clock ps
     - Launching register ps
     - Capturing register ps
     - Input slack ps
     - Read slack ps
     - Gate clock ps
     - Enable slack ps
   * - SS
     - u_compact_buffer.u_bank0
     - 238.7
     - 283.0
     - 233.1
     - 125.9
     - 207.4
     - 191.8
     - 119.1
   * - SS
     - u_compact_buffer.u_bank1
     - 235.5
     - 283.0
     - 233.1
     - 70.1
     - 228.9
     - 189.5
     - 87.5
   * - SS
     - u_pass_ctrl.u_hyp_sram
     - 260.6
     - 283.2
     - 240.8
     - 59.1
     - 151.5
     - 216.0
     - 121.3
   * - SS
     - u_raw_buffer.u_bank0
     - 236.9
     - 286.8
     - 241.7
     - 140.9
     - 339.2
     - 193.2
     - 99.4
   * - SS
     - u_raw_buffer.u_bank1
     - 233.3
     - 286.8
     - 241.7
     - 189.7
     - 344.6
     - 191.2
     - 115.8
   * - FF
     - u_compact_buffer.u_bank0
     - 149.3
     - 129.2
     - 152.2
     - 23.2
     - 189.4
     - 123.6
     - 117.0
   * - FF
     - u_compact_buffer.u_bank1
     - 147.5
     - 129.2
     - 151.3
     - 23.6
     - 191.7
     - 121.8
     - 142.8
   * - FF
     - u_pass_ctrl.u_hyp_sram
     - 159.6
     - 124.4
     - 151.7
     - 28.2
     - 193.7
     - 135.3
     - 105.4
   * - FF
     - u_raw_buffer.u_bank0
     - 148.7
     - 132.7
     - 155.2
     - 18.2
     - 185.8
     - 124.4
     - 122.3
   * - FF
     - u_raw_buffer.u_bank1
     - 146.5
     - 132.8
     - 155.2
     - 18.3
     - 185.0
     - 123.4
     - 125.9
