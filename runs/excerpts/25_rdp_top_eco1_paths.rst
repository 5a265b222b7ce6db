.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Endpoint
     - Release (ps)
     - ECO (ps)
   * - func SS setup
     - ``scan_out[19]``
     - +16.0
     - +32.6
   * - func SS setup
     - ``scan_out[3]``
     - +18.1
     - +20.5
   * - func SS setup
     - ``g_queue[1].u_order_queue.window[45]$_SDFFE_PN0P_/D``
     - +21.9
     - +71.9
   * - func SS setup
     - ``u_tag_pipeline.tag0_ready$_SDFF_PN0_/D``
     - +23.6
     - +26.2
   * - func SS setup
     - ``u_read_port1.g_skid[0].u_gate.u_cell/ENA``
     - +23.6
     - +39.4
   * - func SS setup
     - ``scan_out[11]``
     - +24.3
     - +21.5
   * - func SS setup
     - ``scan_out[27]``
     - +26.9
     - +41.0
   * - func SS setup
     - ``u_tag_pipeline.decide_busy[3]$_SDFF_PP1_/D``
     - +28.1
     - +31.3
   * - func SS setup
     - ``g_queue[0].u_order_queue.g_entry[29].u_status_gate.u_cell/ENA``
     - +28.5
     - +36.9
   * - func SS setup
     - ``u_read_port1.rd_data[30]$_DFF_P_/D``
     - +28.6
     - +27.8
   * - func SS setup
     - ECO's worst: ``scan_out[3]``
     - +18.1
     - +20.5
   * - func SS hold
     - ``u_read_port1.g_skid[0].stored[274]$_DFF_P_/SI``
     - +13.0
     - +33.3
   * - func SS hold
     - ``u_read_port1.g_skid[1].stored[12]$_DFF_P_/SI``
     - +19.3
     - +29.3
   * - func SS hold
     - ``g_intake[2].u_slot_fifo.g_entry[17].stored[3]$_DFF_P_/SI``
     - +19.5
     - +23.4
   * - func SS hold
     - ``g_settings[1].u_settings.cfg_slip[53]$_DFF_P_/SI``
     - +19.7
     - +84.7
   * - func SS hold
     - ``u_read_port1.g_skid[1].stored[45]$_DFF_P_/SI``
     - +20.5
     - +22.6
   * - func SS hold
     - ``u_read_port1.rd_data[69]$_DFF_P_/SI``
     - +21.3
     - +24.2
   * - func SS hold
     - ``u_read_port1.g_skid[1].stored[166]$_DFF_P_/SI``
     - +21.5
     - +22.4
   * - func SS hold
     - ``u_read_port1.g_skid[1].stored[188]$_DFF_P_/SI``
     - +21.9
     - +24.7
   * - func SS hold
     - ``u_read_port1.rd_data[112]$_DFF_P_/SI``
     - +22.2
     - +25.3
   * - func SS hold
     - ``u_read_port1.g_skid[1].stored[270]$_DFF_P_/SI``
     - +22.9
     - +34.4
   * - func SS hold
     - ECO's worst: ``g_queue[0].u_order_queue.g_entry[15].payload[1]$_DFF_P_/SI``
     - +23.0
     - +20.8
   * - func FF setup
     - ``u_tag_pipeline.tag0_ready$_SDFF_PN0_/D``
     - +204.1
     - +201.7
   * - func FF setup
     - ``scan_out[19]``
     - +225.8
     - +241.8
   * - func FF setup
     - ``scan_out[3]``
     - +227.7
     - +231.1
   * - func FF setup
     - ``u_tag_pipeline.g_room[0].waiting_count[1]$_SDFF_PN0_/D``
     - +227.7
     - +226.8
   * - func FF setup
     - ``scan_out[11]``
     - +232.3
     - +231.9
   * - func FF setup
     - ``scan_out[0]``
     - +233.4
     - +235.5
   * - func FF setup
     - ``scan_out[8]``
     - +233.8
     - +235.2
   * - func FF setup
     - ``scan_out[25]``
     - +235.0
     - +258.4
   * - func FF setup
     - ``scan_out[16]``
     - +235.1
     - +234.5
   * - func FF setup
     - ``scan_out[1]``
     - +237.0
     - +242.0
   * - func FF setup
     - ECO's worst: ``u_tag_pipeline.tag0_ready$_SDFF_PN0_/D``
     - +204.1
     - +201.7
   * - func FF hold
     - ``u_read_port1.g_skid[1].stored[531]$_DFF_P_/D``
     - +7.1
     - +14.5
   * - func FF hold
     - ``u_read_port1.g_skid[0].stored[128]$_DFF_P_/SI``
     - +7.1
     - +17.1
   * - func FF hold
     - ``u_read_port1.g_skid[0].stored[529]$_DFF_P_/D``
     - +7.2
     - +15.0
   * - func FF hold
     - ``u_read_port1.g_skid[0].stored[274]$_DFF_P_/SI``
     - +7.5
     - +13.0
   * - func FF hold
     - ``u_read_port1.g_skid[0].stored[132]$_DFF_P_/SI``
     - +7.8
     - +6.6
   * - func FF hold
     - ``u_read_port1.rd_data[323]$_DFF_P_/SI``
     - +7.8
     - +14.8
   * - func FF hold
     - ``u_read_port1.g_skid[1].stored[510]$_DFF_P_/SI``
     - +7.9
     - +14.2
   * - func FF hold
     - ``u_read_port0.g_skid[0].stored[180]$_DFF_P_/SI``
     - +8.1
     - +14.4
   * - func FF hold
     - ``g_queue[1].u_order_queue.g_entry[54].status[2]$_SDFFE_PP0P_/SI``
     - +8.2
     - +9.5
   * - func FF hold
     - ``u_read_port0.g_skid[1].stored[308]$_DFF_P_/SI``
     - +8.3
     - +12.8
   * - func FF hold
     - ECO's worst: ``u_read_port1.g_skid[0].stored[419]$_DFF_P_/SI``
     - +8.5
     - +5.4
   * - shift SS setup
     - ``cfg_rdata[9]``
     - +723.6
     - +739.0
   * - shift SS setup
     - ``cfg_rdata[1]``
     - +724.5
     - +747.3
   * - shift SS setup
     - ``cfg_rdata[0]``
     - +728.4
     - +725.5
   * - shift SS setup
     - ``cfg_rdata[21]``
     - +731.4
     - +730.3
   * - shift SS setup
     - ``cfg_rdata[25]``
     - +732.8
     - +740.7
   * - shift SS setup
     - ``cfg_rdata[18]``
     - +734.3
     - +733.8
   * - shift SS setup
     - ``cfg_rdata[4]``
     - +735.1
     - +730.3
   * - shift SS setup
     - ``cfg_rdata[17]``
     - +736.1
     - +728.5
   * - shift SS setup
     - ``cfg_rdata[7]``
     - +736.3
     - +746.8
   * - shift SS setup
     - ``cfg_rdata[10]``
     - +737.9
     - +728.5
   * - shift SS setup
     - ECO's worst: ``cfg_rdata[13]``
     - +738.1
     - +722.2
   * - shift SS hold
     - ``g_intake[2].u_slot_fifo.g_entry[17].stored[3]$_DFF_P_/SI``
     - +10.7
     - +13.5
   * - shift SS hold
     - ``g_settings[1].u_settings.cfg_slip[53]$_DFF_P_/SI``
     - +10.8
     - +74.8
   * - shift SS hold
     - ``u_read_port1.g_skid[0].stored[274]$_DFF_P_/SI``
     - +13.0
     - +33.3
   * - shift SS hold
     - ``u_read_port1.g_skid[1].stored[12]$_DFF_P_/SI``
     - +19.3
     - +29.3
   * - shift SS hold
     - ``u_pc1/scan_in[6]``
     - +19.6
     - +47.4
   * - shift SS hold
     - ``u_read_port1.g_skid[1].stored[45]$_DFF_P_/SI``
     - +20.5
     - +22.6
   * - shift SS hold
     - ``u_pc3/scan_in[6]``
     - +20.6
     - +55.6
   * - shift SS hold
     - ``u_read_port1.rd_data[69]$_DFF_P_/SI``
     - +21.3
     - +24.2
   * - shift SS hold
     - ``u_read_port1.g_skid[1].stored[166]$_DFF_P_/SI``
     - +21.5
     - +22.4
   * - shift SS hold
     - ``u_read_port1.g_skid[1].stored[188]$_DFF_P_/SI``
     - +21.9
     - +24.7
   * - shift SS hold
     - ECO's worst: ``g_intake[2].u_slot_fifo.g_entry[17].stored[3]$_DFF_P_/SI``
     - +10.7
     - +13.5
   * - shift FF setup
     - ``cfg_rdata[0]``
     - +823.3
     - +822.3
   * - shift FF setup
     - ``cfg_rdata[1]``
     - +823.7
     - +839.2
   * - shift FF setup
     - ``cfg_rdata[9]``
     - +826.8
     - +836.5
   * - shift FF setup
     - ``cfg_rdata[18]``
     - +827.3
     - +829.9
   * - shift FF setup
     - ``cfg_rdata[17]``
     - +828.4
     - +828.5
   * - shift FF setup
     - ``cfg_rdata[21]``
     - +828.9
     - +827.3
   * - shift FF setup
     - ``cfg_rdata[28]``
     - +828.9
     - +834.4
   * - shift FF setup
     - ``cfg_rdata[7]``
     - +830.3
     - +839.2
   * - shift FF setup
     - ``cfg_rdata[25]``
     - +830.8
     - +831.7
   * - shift FF setup
     - ``cfg_rdata[4]``
     - +832.7
     - +831.8
   * - shift FF setup
     - ECO's worst: ``cfg_rdata[0]``
     - +823.3
     - +822.3
   * - shift FF hold
     - ``g_settings[1].u_settings.cfg_slip[53]$_DFF_P_/SI``
     - +5.9
     - +32.2
   * - shift FF hold
     - ``u_pc3/scan_in[6]``
     - +6.7
     - +26.7
   * - shift FF hold
     - ``u_read_port1.g_skid[1].stored[531]$_DFF_P_/D``
     - +7.1
     - +14.5
   * - shift FF hold
     - ``u_read_port1.g_skid[0].stored[128]$_DFF_P_/SI``
     - +7.1
     - +17.1
   * - shift FF hold
     - ``u_read_port1.g_skid[0].stored[529]$_DFF_P_/D``
     - +7.2
     - +15.0
   * - shift FF hold
     - ``u_read_port1.g_skid[0].stored[274]$_DFF_P_/SI``
     - +7.5
     - +13.0
   * - shift FF hold
     - ``u_read_port1.g_skid[0].stored[132]$_DFF_P_/SI``
     - +7.8
     - +6.6
   * - shift FF hold
     - ``u_read_port1.rd_data[323]$_DFF_P_/SI``
     - +7.8
     - +14.8
   * - shift FF hold
     - ``u_read_port1.g_skid[1].stored[510]$_DFF_P_/SI``
     - +7.9
     - +14.2
   * - shift FF hold
     - ``u_read_port0.g_skid[0].stored[180]$_DFF_P_/SI``
     - +8.1
     - +14.4
   * - shift FF hold
     - ECO's worst: ``g_intake[2].u_slot_fifo.g_entry[17].stored[3]$_DFF_P_/SI``
     - +11.8
     - +5.4
