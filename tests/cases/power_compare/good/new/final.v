module dockage_wto (core_clk,
    scan_en,
    d,
    q);
 input core_clk;
 input scan_en;
 input d;
 output q;

 wire clknet_0;
 wire delaynet0;
 wire gclk;
 wire leafnet;
 wire delaynet;
 wire wirenet;
 wire splitnet;
 wire sramclk;
 wire holdnet;
 wire holdnet2;
 wire spare_y1;
 wire net_en;
 wire net5;
 wire _10_;
 wire spare_q;
 wire spare_y;
 wire spare_lo;
 wire \u_lane.s1_x ;
 wire \u_sequencer.count ;
 wire \u_lane.even_word ;
 wire \table_e0_rdata ;

 sg13g2_buf_8 clkbuf_0_core_clk (.A(core_clk),
    .X(clknet_0));
 sg13g2_buf_4 delaybuf_0_core_clk (.A(clknet_0),
    .X(delaynet0));
 sg13g2_slgcp_1 \u_lane.gate.u_cell  (.CLK(delaynet0),
    .GATE(net_en),
    .SCE(scan_en),
    .GCLK(gclk));
 sg13g2_buf_4 clkbuf_1_0__f_gclk (.A(gclk),
    .X(leafnet));
 sg13g2_buf_2 clkdelay1 (.A(clknet_0),
    .X(delaynet));
 sg13g2_buf_16 wire7 (.A(clknet_0),
    .X(wirenet));
 sg13g2_buf_8 clksplit1 (.A(wirenet),
    .X(splitnet));
 sg13g2_buf_8 clksram_u_table_e0 (.A(splitnet),
    .X(sramclk));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_table_e0.u_macro  (.A_CLK(sramclk),
    .A_DOUT(\table_e0_rdata ));
 sg13g2_sdfrbpq_1 \u_lane.s1_x_reg  (.Q(\u_lane.s1_x ),
    .CLK(leafnet),
    .D(_10_),
    .SCD(d),
    .SCE(scan_en));
 sg13g2_sdfrbpq_2 \u_sequencer.count_reg  (.Q(\u_sequencer.count ),
    .CLK(delaynet),
    .D(holdnet),
    .SCD(\u_lane.s1_x ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 spare_00_flop (.Q(spare_q),
    .CLK(leafnet),
    .D(spare_lo),
    .SCD(spare_lo),
    .SCE(spare_lo));
 sg13g2_nand2_1 spare_00_nand (.A(spare_lo),
    .B(spare_lo),
    .Y(spare_y));
 sg13g2_tielo spare_00_tielo (.L_LO(spare_lo));
 sg13g2_nand2_1 spare_01_nand (.A(spare_lo),
    .B(spare_lo),
    .Y(spare_y1));
 sg13g2_dlygate4sd3_1 hold1 (.A(d),
    .X(holdnet2));
 sg13g2_dlygate4sd3_1 hold2 (.A(holdnet2),
    .X(holdnet));
 sg13g2_xor2_1 _200_ (.A(\u_lane.s1_x ),
    .B(d),
    .X(_10_));
 sg13g2_buf_2 fanout1 (.A(\table_e0_rdata ),
    .X(net5));
 sg13g2_nand2_1 _201_ (.A(net5),
    .B(\u_sequencer.count ),
    .Y(\u_lane.even_word ));
 sg13g2_buf_1 output1 (.A(\u_lane.even_word ),
    .X(q));
 sg13g2_and2_1 _202_ (.A(d),
    .B(\u_sequencer.count ),
    .X(net_en));
endmodule
