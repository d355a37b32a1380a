module dockage_wto (core_clk,
    scan_en,
    d,
    q);
 input core_clk;
 input scan_en;
 input d;
 output q;

 wire clknet_0;
 wire gclk;
 wire leafnet;
 wire delaynet;
 wire holdnet;
 wire net_en;
 wire net5;
 wire _10_;
 wire dnet;
 wire \u_lane.s1_x_reg ;
 wire \table_e0_rdata ;
 wire \u_lane.even_word ;

 sg13g2_buf_8 clkbuf_0_core_clk (.A(core_clk),
    .X(clknet_0));
 sg13g2_slgcp_1 \u_lane.gate.u_cell  (.CLK(clknet_0),
    .GATE(net_en),
    .SCE(scan_en),
    .GCLK(gclk));
 sg13g2_buf_8 clkbuf_leaf_0 (.A(gclk),
    .X(leafnet));
 sg13g2_buf_4 clkdelay1 (.A(clknet_0),
    .X(delaynet));
 sg13g2_sdfrbpq_1 _100_ (.Q(\u_lane.s1_x_reg ),
    .CLK(leafnet),
    .D(_10_),
    .SCD(d),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_table_e0.rdata  (.Q(\table_e0_rdata ),
    .CLK(delaynet),
    .D(d),
    .SCD(holdnet),
    .SCE(scan_en));
 sg13g2_xor9_1 _200_ (.A(\u_lane.s1_x_reg ),
    .B(d),
    .X(_10_));
 sg13g2_buf_2 fanout1 (.A(\table_e0_rdata ),
    .X(net5));
 sg13g2_nand2_1 _201_ (.A(net5),
    .B(d),
    .Y(\u_lane.even_word ));
 sg13g2_dlygate4sd3_1 hold1 (.A(\u_lane.s1_x_reg ),
    .X(holdnet));
 sg13g2_nand2_1 _202_ (.A(d),
    .B(net5),
    .Y(net_en));
 sg13g2_buf_8 delaybuf_0 (.A(clknet_0),
    .X(dnet));
 sg13g2_buf_2 output1 (.A(\u_lane.even_word ),
    .X(q));
endmodule
