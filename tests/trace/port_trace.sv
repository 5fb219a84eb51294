// Port trace monitor

`timescale 1ns/1ps

module port_trace (
  input  logic          core_clk,
  input  logic          axi_clk,
  input  logic          core_rst_n,
  input  logic          axi_rst_n,

  input  logic          pa_valid,
  input  logic [127:0]  pa_desc,
  input  logic          pa_ready,

  input  logic          e0_wk_valid,
  input  logic [63:0]   e0_wk_data,
  input  logic          e0_wk_credit,
  input  logic          e0_rq_valid,
  input  logic [47:0]   e0_rq_data,
  input  logic          e0_rq_credit,
  input  logic          e0_of_valid,
  input  logic [31:0]   e0_of_data,

  input  logic          e1_wk_valid,
  input  logic [63:0]   e1_wk_data,
  input  logic          e1_wk_credit,
  input  logic          e1_rq_valid,
  input  logic [47:0]   e1_rq_data,
  input  logic          e1_rq_credit,
  input  logic          e1_of_valid,
  input  logic [31:0]   e1_of_data,

  input  logic          e2_wk_valid,
  input  logic [63:0]   e2_wk_data,
  input  logic          e2_wk_credit,
  input  logic          e2_rq_valid,
  input  logic [47:0]   e2_rq_data,
  input  logic          e2_rq_credit,
  input  logic          e2_of_valid,
  input  logic [31:0]   e2_of_data,

  input  logic          e3_wk_valid,
  input  logic [63:0]   e3_wk_data,
  input  logic          e3_wk_credit,
  input  logic          e3_rq_valid,
  input  logic [47:0]   e3_rq_data,
  input  logic          e3_rq_credit,
  input  logic          e3_of_valid,
  input  logic [31:0]   e3_of_data,

  input  logic          e4_wk_valid,
  input  logic [63:0]   e4_wk_data,
  input  logic          e4_wk_credit,
  input  logic          e4_rq_valid,
  input  logic [47:0]   e4_rq_data,
  input  logic          e4_rq_credit,
  input  logic          e4_of_valid,
  input  logic [31:0]   e4_of_data,

  input  logic          e5_wk_valid,
  input  logic [63:0]   e5_wk_data,
  input  logic          e5_wk_credit,
  input  logic          e5_rq_valid,
  input  logic [47:0]   e5_rq_data,
  input  logic          e5_rq_credit,
  input  logic          e5_of_valid,
  input  logic [31:0]   e5_of_data,

  input  logic          e6_wk_valid,
  input  logic [63:0]   e6_wk_data,
  input  logic          e6_wk_credit,
  input  logic          e6_rq_valid,
  input  logic [47:0]   e6_rq_data,
  input  logic          e6_rq_credit,
  input  logic          e6_of_valid,
  input  logic [31:0]   e6_of_data,

  input  logic          e7_wk_valid,
  input  logic [63:0]   e7_wk_data,
  input  logic          e7_wk_credit,
  input  logic          e7_rq_valid,
  input  logic [47:0]   e7_rq_data,
  input  logic          e7_rq_credit,
  input  logic          e7_of_valid,
  input  logic [31:0]   e7_of_data,

  input  logic          s_axi_awvalid,
  input  logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic [2:0]    s_axi_awprot,
  input  logic          s_axi_wvalid,
  input  logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  input  logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  input  logic [2:0]    s_axi_arprot,
  input  logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  input  logic [31:0]   s_axi_rdata,
  input  logic [1:0]    s_axi_rresp,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  input  logic [15:0]   scan_out
);

  int     file;
  longint cycle;

  // Open the file named by +port_trace and name the fields
  initial begin
    string name;
    file = 0;
    cycle = 0;
    if ($value$plusargs("port_trace=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0) begin
        $display("port trace: cannot write %s", name);
        $finish;
      end
      $fwrite(file, "ports");
      $fwrite(file, " core_clk:%0d axi_clk:%0d core_rst_n:%0d axi_rst_n:%0d",
              $bits(core_clk), $bits(axi_clk), $bits(core_rst_n), $bits(axi_rst_n));
      $fwrite(file, " pa_valid:%0d pa_desc:%0d pa_ready:%0d",
              $bits(pa_valid), $bits(pa_desc), $bits(pa_ready));
      $fwrite(file, " e0_wk_valid:%0d e0_wk_data:%0d e0_wk_credit:%0d e0_rq_valid:%0d",
              $bits(e0_wk_valid), $bits(e0_wk_data), $bits(e0_wk_credit), $bits(e0_rq_valid));
      $fwrite(file, " e0_rq_data:%0d e0_rq_credit:%0d e0_of_valid:%0d e0_of_data:%0d",
              $bits(e0_rq_data), $bits(e0_rq_credit), $bits(e0_of_valid), $bits(e0_of_data));
      $fwrite(file, " e1_wk_valid:%0d e1_wk_data:%0d e1_wk_credit:%0d e1_rq_valid:%0d",
              $bits(e1_wk_valid), $bits(e1_wk_data), $bits(e1_wk_credit), $bits(e1_rq_valid));
      $fwrite(file, " e1_rq_data:%0d e1_rq_credit:%0d e1_of_valid:%0d e1_of_data:%0d",
              $bits(e1_rq_data), $bits(e1_rq_credit), $bits(e1_of_valid), $bits(e1_of_data));
      $fwrite(file, " e2_wk_valid:%0d e2_wk_data:%0d e2_wk_credit:%0d e2_rq_valid:%0d",
              $bits(e2_wk_valid), $bits(e2_wk_data), $bits(e2_wk_credit), $bits(e2_rq_valid));
      $fwrite(file, " e2_rq_data:%0d e2_rq_credit:%0d e2_of_valid:%0d e2_of_data:%0d",
              $bits(e2_rq_data), $bits(e2_rq_credit), $bits(e2_of_valid), $bits(e2_of_data));
      $fwrite(file, " e3_wk_valid:%0d e3_wk_data:%0d e3_wk_credit:%0d e3_rq_valid:%0d",
              $bits(e3_wk_valid), $bits(e3_wk_data), $bits(e3_wk_credit), $bits(e3_rq_valid));
      $fwrite(file, " e3_rq_data:%0d e3_rq_credit:%0d e3_of_valid:%0d e3_of_data:%0d",
              $bits(e3_rq_data), $bits(e3_rq_credit), $bits(e3_of_valid), $bits(e3_of_data));
      $fwrite(file, " e4_wk_valid:%0d e4_wk_data:%0d e4_wk_credit:%0d e4_rq_valid:%0d",
              $bits(e4_wk_valid), $bits(e4_wk_data), $bits(e4_wk_credit), $bits(e4_rq_valid));
      $fwrite(file, " e4_rq_data:%0d e4_rq_credit:%0d e4_of_valid:%0d e4_of_data:%0d",
              $bits(e4_rq_data), $bits(e4_rq_credit), $bits(e4_of_valid), $bits(e4_of_data));
      $fwrite(file, " e5_wk_valid:%0d e5_wk_data:%0d e5_wk_credit:%0d e5_rq_valid:%0d",
              $bits(e5_wk_valid), $bits(e5_wk_data), $bits(e5_wk_credit), $bits(e5_rq_valid));
      $fwrite(file, " e5_rq_data:%0d e5_rq_credit:%0d e5_of_valid:%0d e5_of_data:%0d",
              $bits(e5_rq_data), $bits(e5_rq_credit), $bits(e5_of_valid), $bits(e5_of_data));
      $fwrite(file, " e6_wk_valid:%0d e6_wk_data:%0d e6_wk_credit:%0d e6_rq_valid:%0d",
              $bits(e6_wk_valid), $bits(e6_wk_data), $bits(e6_wk_credit), $bits(e6_rq_valid));
      $fwrite(file, " e6_rq_data:%0d e6_rq_credit:%0d e6_of_valid:%0d e6_of_data:%0d",
              $bits(e6_rq_data), $bits(e6_rq_credit), $bits(e6_of_valid), $bits(e6_of_data));
      $fwrite(file, " e7_wk_valid:%0d e7_wk_data:%0d e7_wk_credit:%0d e7_rq_valid:%0d",
              $bits(e7_wk_valid), $bits(e7_wk_data), $bits(e7_wk_credit), $bits(e7_rq_valid));
      $fwrite(file, " e7_rq_data:%0d e7_rq_credit:%0d e7_of_valid:%0d e7_of_data:%0d",
              $bits(e7_rq_data), $bits(e7_rq_credit), $bits(e7_of_valid), $bits(e7_of_data));
      $fwrite(file, " s_axi_awvalid:%0d s_axi_awready:%0d s_axi_awaddr:%0d s_axi_awprot:%0d",
              $bits(s_axi_awvalid), $bits(s_axi_awready), $bits(s_axi_awaddr), $bits(s_axi_awprot));
      $fwrite(file, " s_axi_wvalid:%0d s_axi_wready:%0d s_axi_wdata:%0d s_axi_wstrb:%0d",
              $bits(s_axi_wvalid), $bits(s_axi_wready), $bits(s_axi_wdata), $bits(s_axi_wstrb));
      $fwrite(file, " s_axi_bvalid:%0d s_axi_bready:%0d s_axi_bresp:%0d s_axi_arvalid:%0d",
              $bits(s_axi_bvalid), $bits(s_axi_bready), $bits(s_axi_bresp), $bits(s_axi_arvalid));
      $fwrite(file, " s_axi_arready:%0d s_axi_araddr:%0d s_axi_arprot:%0d s_axi_rvalid:%0d",
              $bits(s_axi_arready), $bits(s_axi_araddr), $bits(s_axi_arprot), $bits(s_axi_rvalid));
      $fwrite(file, " s_axi_rready:%0d s_axi_rdata:%0d s_axi_rresp:%0d",
              $bits(s_axi_rready), $bits(s_axi_rdata), $bits(s_axi_rresp));
      $fwrite(file, " scan_en:%0d scan_in:%0d scan_out:%0d",
              $bits(scan_en), $bits(scan_in), $bits(scan_out));
      $fwrite(file, "\n");
    end
  end

  // Record every port at each rising core clock edge
  // The bench drives its inputs after the falling edge and the flops update
  // after this block reads them, so a line holds the values that the rising
  // edge samples. The clocks read their levels after the edge.
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (file != 0) begin
      $fwrite(file, "%0d", cycle);
      $fwrite(file, " %h %h %h %h",
              core_clk, axi_clk, core_rst_n, axi_rst_n);
      $fwrite(file, " %h %h %h",
              pa_valid, pa_desc, pa_ready);
      $fwrite(file, " %h %h %h %h",
              e0_wk_valid, e0_wk_data, e0_wk_credit, e0_rq_valid);
      $fwrite(file, " %h %h %h %h",
              e0_rq_data, e0_rq_credit, e0_of_valid, e0_of_data);
      $fwrite(file, " %h %h %h %h",
              e1_wk_valid, e1_wk_data, e1_wk_credit, e1_rq_valid);
      $fwrite(file, " %h %h %h %h",
              e1_rq_data, e1_rq_credit, e1_of_valid, e1_of_data);
      $fwrite(file, " %h %h %h %h",
              e2_wk_valid, e2_wk_data, e2_wk_credit, e2_rq_valid);
      $fwrite(file, " %h %h %h %h",
              e2_rq_data, e2_rq_credit, e2_of_valid, e2_of_data);
      $fwrite(file, " %h %h %h %h",
              e3_wk_valid, e3_wk_data, e3_wk_credit, e3_rq_valid);
      $fwrite(file, " %h %h %h %h",
              e3_rq_data, e3_rq_credit, e3_of_valid, e3_of_data);
      $fwrite(file, " %h %h %h %h",
              e4_wk_valid, e4_wk_data, e4_wk_credit, e4_rq_valid);
      $fwrite(file, " %h %h %h %h",
              e4_rq_data, e4_rq_credit, e4_of_valid, e4_of_data);
      $fwrite(file, " %h %h %h %h",
              e5_wk_valid, e5_wk_data, e5_wk_credit, e5_rq_valid);
      $fwrite(file, " %h %h %h %h",
              e5_rq_data, e5_rq_credit, e5_of_valid, e5_of_data);
      $fwrite(file, " %h %h %h %h",
              e6_wk_valid, e6_wk_data, e6_wk_credit, e6_rq_valid);
      $fwrite(file, " %h %h %h %h",
              e6_rq_data, e6_rq_credit, e6_of_valid, e6_of_data);
      $fwrite(file, " %h %h %h %h",
              e7_wk_valid, e7_wk_data, e7_wk_credit, e7_rq_valid);
      $fwrite(file, " %h %h %h %h",
              e7_rq_data, e7_rq_credit, e7_of_valid, e7_of_data);
      $fwrite(file, " %h %h %h %h",
              s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_awprot);
      $fwrite(file, " %h %h %h %h",
              s_axi_wvalid, s_axi_wready, s_axi_wdata, s_axi_wstrb);
      $fwrite(file, " %h %h %h %h",
              s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid);
      $fwrite(file, " %h %h %h %h",
              s_axi_arready, s_axi_araddr, s_axi_arprot, s_axi_rvalid);
      $fwrite(file, " %h %h %h",
              s_axi_rready, s_axi_rdata, s_axi_rresp);
      $fwrite(file, " %h %h %h",
              scan_en, scan_in, scan_out);
      $fwrite(file, "\n");
    end
  end

  // Close the file with the count of edges
  final begin
    if (file != 0) begin
      $fwrite(file, "end %0d\n", cycle);
      $fclose(file);
    end
  end

endmodule

// Place the monitor in every primdist
bind primdist port_trace u_port_trace (.*);
