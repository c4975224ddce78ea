kind,name,detail,spare,master,island
spare_used,u_regport.request_wdata[2]$_DFF_P_,"register, 9.2 um from u_regport.request_wdata[1]$_DFF_P_",spare_i05_flop,SDFHx1_ASAP7_75t_R,5
net_created,eco_rev2_request_wdata_2_qn,QN of u_regport.request_wdata[2]$_DFF_P_,,,
spare_used,u_regport.bank_fixed$_SDFFE_PP0P_,"register, 12.3 um from u_regport.count_en$_SDFFE_PP1P_",spare_i04_flop,SDFHx1_ASAP7_75t_R,4
net_created,eco_rev2_bank_fixed_qn,QN of u_regport.bank_fixed$_SDFFE_PP0P_,,,
tie_removed,eco_rev2_wdata2_port/A,from spare_i07_low,,,
spare_used,eco_rev2_wdata2_port,"buf, 16.6 um from its place",spare_i07_buf0,BUFx2_ASAP7_75t_L,7
net_created,eco_rev2_wdata2_port_y,output of eco_rev2_wdata2_port,,,
tie_removed,eco_rev2_wdata2_hold/A,from spare_i05_low,,,
spare_used,eco_rev2_wdata2_hold,"buf, 8.0 um from its place",spare_i05_buf0,BUFx2_ASAP7_75t_L,5
net_created,eco_rev2_wdata2_hold_y,output of eco_rev2_wdata2_hold,,,
tie_removed,eco_rev2_fixed_mux/A1,from spare_i05_high,,,
tie_removed,eco_rev2_fixed_mux/A2,from spare_i05_high,,,
tie_removed,eco_rev2_fixed_mux/B1,from spare_i05_high,,,
tie_removed,eco_rev2_fixed_mux/B2,from spare_i05_high,,,
spare_used,eco_rev2_fixed_mux,"aoi22, 7.9 um from its place",spare_i05_aoi22,AOI22x1_ASAP7_75t_L,5
net_created,eco_rev2_fixed_mux_y,output of eco_rev2_fixed_mux,,,
tie_removed,eco_rev2_fixed_keep/A,from spare_i05_high,,,
tie_removed,eco_rev2_fixed_keep/B,from spare_i05_high,,,
spare_used,eco_rev2_fixed_keep,"nand, 10.8 um from its place",spare_i05_nand0,NAND2x1_ASAP7_75t_L,5
net_created,eco_rev2_fixed_keep_y,output of eco_rev2_fixed_keep,,,
tie_removed,eco_rev2_fixed_next/A,from spare_i05_low,,,
spare_used,eco_rev2_fixed_next,"inv, 0.3 um from its place",spare_i05_inv1,INVx2_ASAP7_75t_L,5
net_created,eco_rev2_fixed_next_y,output of eco_rev2_fixed_next,,,
tie_removed,eco_rev2_addr_high/A,from spare_i04_high,,,
tie_removed,eco_rev2_addr_high/B,from spare_i04_high,,,
spare_used,eco_rev2_addr_high,"nand, 9.2 um from its place",spare_i04_nand1,NAND2x1_ASAP7_75t_L,4
net_created,eco_rev2_addr_high_y,output of eco_rev2_addr_high,,,
tie_removed,eco_rev2_addr_low/A,from spare_i05_high,,,
tie_removed,eco_rev2_addr_low/B,from spare_i05_high,,,
spare_used,eco_rev2_addr_low,"nand, 9.9 um from its place",spare_i05_nand1,NAND2x1_ASAP7_75t_L,5
net_created,eco_rev2_addr_low_y,output of eco_rev2_addr_low,,,
tie_removed,eco_rev2_addr_id/A,from spare_i04_low,,,
tie_removed,eco_rev2_addr_id/B,from spare_i04_low,,,
spare_used,eco_rev2_addr_id,"nor, 9.9 um from its place",spare_i04_nor1,NOR2x1_ASAP7_75t_L,4
net_created,eco_rev2_addr_id_y,output of eco_rev2_addr_id,,,
tie_removed,eco_rev2_read0_old_n/A,from spare_i04_low,,,
spare_used,eco_rev2_read0_old_n,"inv, 6.9 um from its place",spare_i04_inv0,INVx2_ASAP7_75t_L,4
net_created,eco_rev2_read0_old_n_y,output of eco_rev2_read0_old_n,,,
tie_removed,eco_rev2_read0_next/A,from spare_i04_low,,,
tie_removed,eco_rev2_read0_next/B,from spare_i04_low,,,
spare_used,eco_rev2_read0_next,"nor, 0.3 um from its place",spare_i04_nor0,NOR2x1_ASAP7_75t_L,4
net_created,eco_rev2_read0_next_y,output of eco_rev2_read0_next,,,
tie_removed,eco_rev2_read1_set_n/A,from spare_i05_low,,,
tie_removed,eco_rev2_read1_set_n/B,from spare_i05_low,,,
spare_used,eco_rev2_read1_set_n,"nor, 20.1 um from its place",spare_i05_nor0,NOR2x1_ASAP7_75t_L,5
net_created,eco_rev2_read1_set_n_y,output of eco_rev2_read1_set_n,,,
tie_removed,eco_rev2_read1_next/A,from spare_i05_low,,,
spare_used,eco_rev2_read1_next,"inv, 1.2 um from its place",spare_i05_inv0,INVx2_ASAP7_75t_L,5
net_created,eco_rev2_read1_next_y,output of eco_rev2_read1_next,,,
tie_removed,eco_rev2_read2_old_n/A,from spare_i12_low,,,
spare_used,eco_rev2_read2_old_n,"inv, 8.1 um from its place",spare_i12_inv0,INVx2_ASAP7_75t_L,12
net_created,eco_rev2_read2_old_n_y,output of eco_rev2_read2_old_n,,,
tie_removed,eco_rev2_read2_next/A1,from spare_i04_low,,,
tie_removed,eco_rev2_read2_next/B1,from spare_i04_low,,,
tie_removed,eco_rev2_read2_next/B2,from spare_i04_low,,,
spare_used,eco_rev2_read2_next,"oai22, 9.3 um from its place",spare_i04_oai22,OAI22x1_ASAP7_75t_L,4
net_created,eco_rev2_read2_next_y,output of eco_rev2_read2_next,,,
tie_removed,eco_rev2_fixed_far/A,from spare_i04_low,,,
spare_used,eco_rev2_fixed_far,"buf1, 0.9 um from its place",spare_i04_buf1,BUFx4_ASAP7_75t_L,4
net_created,eco_rev2_fixed_far_y,output of eco_rev2_fixed_far,,,
tie_removed,eco_rev2_start0_keep/A,from spare_i20_high,,,
tie_removed,eco_rev2_start0_keep/B,from spare_i20_high,,,
spare_used,eco_rev2_start0_keep,"nand, 10.9 um from its place",spare_i20_nand1,NAND2x1_ASAP7_75t_L,20
net_created,eco_rev2_start0_keep_y,output of eco_rev2_start0_keep,,,
tie_removed,eco_rev2_start0_next/A,from spare_i20_low,,,
spare_used,eco_rev2_start0_next,"inv, 11.3 um from its place",spare_i20_inv1,INVx2_ASAP7_75t_L,20
net_created,eco_rev2_start0_next_y,output of eco_rev2_start0_next,,,
tie_removed,eco_rev2_start1_keep/A,from spare_i20_high,,,
tie_removed,eco_rev2_start1_keep/B,from spare_i20_high,,,
spare_used,eco_rev2_start1_keep,"nand, 11.9 um from its place",spare_i20_nand0,NAND2x1_ASAP7_75t_L,20
net_created,eco_rev2_start1_keep_y,output of eco_rev2_start1_keep,,,
tie_removed,eco_rev2_start1_next/A,from spare_i20_low,,,
spare_used,eco_rev2_start1_next,"inv, 12.2 um from its place",spare_i20_inv0,INVx2_ASAP7_75t_L,20
net_created,eco_rev2_start1_next_y,output of eco_rev2_start1_next,,,
net_rewired,eco_rev2_read0_next_y,"D of u_regport.read_data[0]$_DFF_P_, was u_regport._0911_",,,
net_rewired,eco_rev2_read1_next_y,"D of u_regport.read_data[1]$_DFF_P_, was u_regport._1150_",,,
net_rewired,eco_rev2_read2_next_y,"D of u_regport.read_data[2]$_DFF_P_, was u_regport._1148_",,,
net_rewired,eco_rev2_start0_next_y,"D of u_rename.bank_start[0]$_SDFFE_PP0P_, was u_rename._03143_",,,
net_rewired,eco_rev2_start1_next_y,"D of u_rename.bank_start[1]$_SDFFE_PP0P_, was u_rename._03145_",,,
tie_removed,u_regport.request_wdata\[2\]$_DFF_P_/D,from spare_i05_low,,,
tie_removed,u_regport.bank_fixed$_SDFFE_PP0P_/D,from spare_i04_low,,,
tie_removed,u_regport.request_wdata\[2\]$_DFF_P_/SI,from spare_i05_low,,,
tie_removed,u_regport.request_wdata\[2\]$_DFF_P_/SE,from spare_i05_low,,,
scan_inserted,u_regport.request_wdata[2]$_DFF_P_,chain 8 between u_regport.cfg_rdata\[31\]$_DFF_P_ and u_regport.cfg_rdata\[30\]$_DFF_P_,,,
tie_removed,u_regport.bank_fixed$_SDFFE_PP0P_/SI,from spare_i04_low,,,
tie_removed,u_regport.bank_fixed$_SDFFE_PP0P_/SE,from spare_i04_low,,,
scan_inserted,u_regport.bank_fixed$_SDFFE_PP0P_,chain 7 between u_regport.g_counter\[3\].value\[1\]$_SDFF_PP0_ and u_regport.g_counter\[3\].value\[0\]$_SDFF_PP0_,,,
net_rerouted,eco_rev2_request_wdata_2_qn,3 pins,,,
net_rerouted,clknet_leaf_28_core_clk,4 pins,,,
net_rerouted,u_regport._0238_,13 pins,,,
net_rerouted,eco_rev2_bank_fixed_qn,5 pins,,,
net_rerouted,spare_i07_low,17 pins,,,
net_rerouted,cfg_wdata[2],1 pins,,,
net_rerouted,eco_rev2_wdata2_port_y,2 pins,,,
net_rerouted,spare_i05_low,10 pins,,,
net_rerouted,eco_rev2_wdata2_hold_y,2 pins,,,
net_rerouted,spare_i05_high,1 pins,,,
net_rerouted,u_regport._0593_,3 pins,,,
net_rerouted,u_regport._0592_,5 pins,,,
net_rerouted,eco_rev2_fixed_mux_y,2 pins,,,
net_rerouted,net10105,19 pins,,,
net_rerouted,eco_rev2_fixed_keep_y,2 pins,,,
net_rerouted,eco_rev2_fixed_next_y,2 pins,,,
net_rerouted,spare_i04_high,7 pins,,,
net_rerouted,u_regport._0293_,5 pins,,,
net_rerouted,u_regport._0295_,6 pins,,,
net_rerouted,eco_rev2_addr_high_y,2 pins,,,
net_rerouted,u_regport._0034_,5 pins,,,
net_rerouted,u_regport._0033_,14 pins,,,
net_rerouted,eco_rev2_addr_low_y,2 pins,,,
net_rerouted,spare_i04_low,6 pins,,,
net_rerouted,eco_rev2_addr_id_y,3 pins,,,
net_rerouted,u_regport._0911_,2 pins,,,
net_rerouted,eco_rev2_read0_old_n_y,2 pins,,,
net_rerouted,eco_rev2_read0_next_y,2 pins,,,
net_rerouted,u_regport._1150_,2 pins,,,
net_rerouted,eco_rev2_read1_set_n_y,2 pins,,,
net_rerouted,eco_rev2_read1_next_y,2 pins,,,
net_rerouted,spare_i12_low,17 pins,,,
net_rerouted,u_regport._1148_,2 pins,,,
net_rerouted,eco_rev2_read2_old_n_y,2 pins,,,
net_rerouted,u_regport._0300_,5 pins,,,
net_rerouted,eco_rev2_read2_next_y,2 pins,,,
net_rerouted,eco_rev2_fixed_far_y,3 pins,,,
net_rerouted,spare_i20_high,5 pins,,,
net_rerouted,u_rename._03143_,2 pins,,,
net_rerouted,eco_rev2_start0_keep_y,2 pins,,,
net_rerouted,spare_i20_low,16 pins,,,
net_rerouted,eco_rev2_start0_next_y,2 pins,,,
net_rerouted,u_rename._03145_,2 pins,,,
net_rerouted,eco_rev2_start1_keep_y,2 pins,,,
net_rerouted,eco_rev2_start1_next_y,2 pins,,,
net_rerouted,_02423_,3 pins,,,
net_rerouted,net6187,11 pins,,,
net_rerouted,u_regport._0054_,4 pins,,,
net_rerouted,net7597,33 pins,,,
