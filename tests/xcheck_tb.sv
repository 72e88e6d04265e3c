`timescale 1ps / 1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 8;      // axil_clk cycles
  localparam int CHECK_CYCLES = 200;    // clk cycles

  logic         clk = 1'b0;
  logic         axil_clk = 1'b0;
  logic         rst_n;
  logic         axil_rst_n;
  logic [63:0]  pt_tdata = '0;
  logic         pt_tvalid = 1'b0;
  logic         pt_tlast = 1'b0;
  logic         pt_tready;
  logic [127:0] res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic         res_tready = 1'b1;
  logic [13:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [13:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  getxo_ete dut (.*);

  // CLOCKS
  // Both clocks change in one process, so the axil_clk edge never lags the clk edge by a delta.
  always begin
    #444;
    clk = 1'b1;
    axil_clk = ~axil_clk;
    #445;
    clk = 1'b0;
  end

  // CONTROL OUTPUTS
  logic [8:0] control;
  string      control_names [9] = '{"pt_tready", "res_tvalid", "res_tlast", "irq", "s_axil_awready",
                                    "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"};

  assign control = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                    irq, res_tlast, res_tvalid, pt_tready};

  int unknown_cycles = 0;

  initial begin
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge axil_clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          if (unknown_cycles < 10) begin
            $display("XCHECK %s is %b in cycle %0d after reset", control_names[bit_index], control[bit_index], cycle);
          end
          unknown_cycles++;
        end
      end
    end

    $display("FIGURE xcheck_unknown_outputs %0d", unknown_cycles);
    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL");
      $fatal(1, "control outputs unknown after reset");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
