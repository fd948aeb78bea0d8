// Testbench control signals

interface bench_if;
  logic core_clk;
  logic cfg_clk;
  logic rx_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic rx_rst_n;
  logic partner_reset;
  logic sb_link_up;
  logic sb_irq;
  logic s_axi_wvalid;
  logic m_axi_awvalid;
  logic m_axi_wvalid;
  logic [179:0] rx_lane;
endinterface
