module llr_tile (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         pcs_clk0,
  input  logic         pcs0_rst_n,
  input  logic         pcs_clk1,
  input  logic         pcs1_rst_n,
  input  logic         pcs_clk2,
  input  logic         pcs2_rst_n,
  input  logic         pcs_clk3,
  input  logic         pcs3_rst_n,
  input  logic         scan_en,
  input  logic [255:0] xbar0_tx_data,
  input  logic         xbar0_tx_valid,
  output logic         xbar0_tx_ready,
  input  logic         xbar0_tx_sop,
  input  logic         xbar0_tx_eop,
  input  logic [4:0]   xbar0_tx_bytes,
  input  logic [3:0]   xbar0_tx_vl,
  output logic [7:0]   xbar0_tx_credit,
  output logic [255:0] xbar0_rx_data,
  output logic         xbar0_rx_valid,
  input  logic         xbar0_rx_ready,
  output logic         xbar0_rx_sop,
  output logic         xbar0_rx_eop,
  output logic [4:0]   xbar0_rx_bytes,
  output logic [3:0]   xbar0_rx_vl,
  output logic         xbar0_rx_error,
  input  logic         xbar0_rx_free_valid,
  input  logic [2:0]   xbar0_rx_free_vl,
  input  logic [6:0]   xbar0_rx_free_count,
  input  logic [255:0] xbar1_tx_data,
  input  logic         xbar1_tx_valid,
  output logic         xbar1_tx_ready,
  input  logic         xbar1_tx_sop,
  input  logic         xbar1_tx_eop,
  input  logic [4:0]   xbar1_tx_bytes,
  input  logic [3:0]   xbar1_tx_vl,
  output logic [7:0]   xbar1_tx_credit,
  output logic [255:0] xbar1_rx_data,
  output logic         xbar1_rx_valid,
  input  logic         xbar1_rx_ready,
  output logic         xbar1_rx_sop,
  output logic         xbar1_rx_eop,
  output logic [4:0]   xbar1_rx_bytes,
  output logic [3:0]   xbar1_rx_vl,
  output logic         xbar1_rx_error,
  input  logic         xbar1_rx_free_valid,
  input  logic [2:0]   xbar1_rx_free_vl,
  input  logic [6:0]   xbar1_rx_free_count,
  input  logic [255:0] xbar2_tx_data,
  input  logic         xbar2_tx_valid,
  output logic         xbar2_tx_ready,
  input  logic         xbar2_tx_sop,
  input  logic         xbar2_tx_eop,
  input  logic [4:0]   xbar2_tx_bytes,
  input  logic [3:0]   xbar2_tx_vl,
  output logic [7:0]   xbar2_tx_credit,
  output logic [255:0] xbar2_rx_data,
  output logic         xbar2_rx_valid,
  input  logic         xbar2_rx_ready,
  output logic         xbar2_rx_sop,
  output logic         xbar2_rx_eop,
  output logic [4:0]   xbar2_rx_bytes,
  output logic [3:0]   xbar2_rx_vl,
  output logic         xbar2_rx_error,
  input  logic         xbar2_rx_free_valid,
  input  logic [2:0]   xbar2_rx_free_vl,
  input  logic [6:0]   xbar2_rx_free_count,
  input  logic [255:0] xbar3_tx_data,
  input  logic         xbar3_tx_valid,
  output logic         xbar3_tx_ready,
  input  logic         xbar3_tx_sop,
  input  logic         xbar3_tx_eop,
  input  logic [4:0]   xbar3_tx_bytes,
  input  logic [3:0]   xbar3_tx_vl,
  output logic [7:0]   xbar3_tx_credit,
  output logic [255:0] xbar3_rx_data,
  output logic         xbar3_rx_valid,
  input  logic         xbar3_rx_ready,
  output logic         xbar3_rx_sop,
  output logic         xbar3_rx_eop,
  output logic [4:0]   xbar3_rx_bytes,
  output logic [3:0]   xbar3_rx_vl,
  output logic         xbar3_rx_error,
  input  logic         xbar3_rx_free_valid,
  input  logic [2:0]   xbar3_rx_free_vl,
  input  logic [6:0]   xbar3_rx_free_count,
  input  logic [255:0] pcs0_rx_data,
  input  logic         pcs0_rx_valid,
  input  logic         pcs0_rx_sop,
  input  logic         pcs0_rx_eop,
  input  logic         pcs0_rx_link_up,
  output logic [255:0] pcs0_tx_data,
  output logic         pcs0_tx_valid,
  output logic         pcs0_tx_sop,
  output logic         pcs0_tx_eop,
  input  logic         pcs0_tx_ready,
  input  logic [255:0] pcs1_rx_data,
  input  logic         pcs1_rx_valid,
  input  logic         pcs1_rx_sop,
  input  logic         pcs1_rx_eop,
  input  logic         pcs1_rx_link_up,
  output logic [255:0] pcs1_tx_data,
  output logic         pcs1_tx_valid,
  output logic         pcs1_tx_sop,
  output logic         pcs1_tx_eop,
  input  logic         pcs1_tx_ready,
  input  logic [255:0] pcs2_rx_data,
  input  logic         pcs2_rx_valid,
  input  logic         pcs2_rx_sop,
  input  logic         pcs2_rx_eop,
  input  logic         pcs2_rx_link_up,
  output logic [255:0] pcs2_tx_data,
  output logic         pcs2_tx_valid,
  output logic         pcs2_tx_sop,
  output logic         pcs2_tx_eop,
  input  logic         pcs2_tx_ready,
  input  logic [255:0] pcs3_rx_data,
  input  logic         pcs3_rx_valid,
  input  logic         pcs3_rx_sop,
  input  logic         pcs3_rx_eop,
  input  logic         pcs3_rx_link_up,
  output logic [255:0] pcs3_tx_data,
  output logic         pcs3_tx_valid,
  output logic         pcs3_tx_sop,
  output logic         pcs3_tx_eop,
  input  logic         pcs3_tx_ready,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  // scan chains: 0 to 35 pass through the partitions, nine each in instance
  // order; 36 to 43 are the tile's own, stitched after placement
  input  logic         scan_in0,
  input  logic         scan_in1,
  input  logic         scan_in2,
  input  logic         scan_in3,
  input  logic         scan_in4,
  input  logic         scan_in5,
  input  logic         scan_in6,
  input  logic         scan_in7,
  input  logic         scan_in8,
  input  logic         scan_in9,
  input  logic         scan_in10,
  input  logic         scan_in11,
  input  logic         scan_in12,
  input  logic         scan_in13,
  input  logic         scan_in14,
  input  logic         scan_in15,
  input  logic         scan_in16,
  input  logic         scan_in17,
  input  logic         scan_in18,
  input  logic         scan_in19,
  input  logic         scan_in20,
  input  logic         scan_in21,
  input  logic         scan_in22,
  input  logic         scan_in23,
  input  logic         scan_in24,
  input  logic         scan_in25,
  input  logic         scan_in26,
  input  logic         scan_in27,
  input  logic         scan_in28,
  input  logic         scan_in29,
  input  logic         scan_in30,
  input  logic         scan_in31,
  input  logic         scan_in32,
  input  logic         scan_in33,
  input  logic         scan_in34,
  input  logic         scan_in35,
  input  logic         scan_in36,
  input  logic         scan_in37,
  input  logic         scan_in38,
  input  logic         scan_in39,
  input  logic         scan_in40,
  input  logic         scan_in41,
  input  logic         scan_in42,
  input  logic         scan_in43,
  output logic         scan_out0,
  output logic         scan_out1,
  output logic         scan_out2,
  output logic         scan_out3,
  output logic         scan_out4,
  output logic         scan_out5,
  output logic         scan_out6,
  output logic         scan_out7,
  output logic         scan_out8,
  output logic         scan_out9,
  output logic         scan_out10,
  output logic         scan_out11,
  output logic         scan_out12,
  output logic         scan_out13,
  output logic         scan_out14,
  output logic         scan_out15,
  output logic         scan_out16,
  output logic         scan_out17,
  output logic         scan_out18,
  output logic         scan_out19,
  output logic         scan_out20,
  output logic         scan_out21,
  output logic         scan_out22,
  output logic         scan_out23,
  output logic         scan_out24,
  output logic         scan_out25,
  output logic         scan_out26,
  output logic         scan_out27,
  output logic         scan_out28,
  output logic         scan_out29,
  output logic         scan_out30,
  output logic         scan_out31,
  output logic         scan_out32,
  output logic         scan_out33,
  output logic         scan_out34,
  output logic         scan_out35,
  output logic         scan_out36,
  output logic         scan_out37,
  output logic         scan_out38,
  output logic         scan_out39,
  output logic         scan_out40,
  output logic         scan_out41,
  output logic         scan_out42,
  output logic         scan_out43
);

  // resets
  logic       core_reset_n;
  logic       cfg_reset_n;
  logic       core_ready_cfg;
  logic [3:0] pcs_reset_n;
  logic [3:0] pcs_reset_core_n;

  llr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_reset_n)
  );

  llr_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .raw_rst_n (cfg_rst_n),
    .rst_n     (cfg_reset_n)
  );

  // core reset seen from the register port, holds reg_ack low
  llr_reset_sync u_core_ready_sync (
    .clk       (cfg_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_ready_cfg)
  );

  llr_reset_sync u_pcs0_reset_sync (
    .clk       (pcs_clk0),
    .raw_rst_n (pcs0_rst_n),
    .rst_n     (pcs_reset_n[0])
  );

  llr_reset_sync u_pcs1_reset_sync (
    .clk       (pcs_clk1),
    .raw_rst_n (pcs1_rst_n),
    .rst_n     (pcs_reset_n[1])
  );

  llr_reset_sync u_pcs2_reset_sync (
    .clk       (pcs_clk2),
    .raw_rst_n (pcs2_rst_n),
    .rst_n     (pcs_reset_n[2])
  );

  llr_reset_sync u_pcs3_reset_sync (
    .clk       (pcs_clk3),
    .raw_rst_n (pcs3_rst_n),
    .rst_n     (pcs_reset_n[3])
  );

  // pcs resets on the ungated branch force the port gates
  llr_reset_sync u_pcs0_reset_core_sync (
    .clk       (core_clk),
    .raw_rst_n (pcs0_rst_n),
    .rst_n     (pcs_reset_core_n[0])
  );

  llr_reset_sync u_pcs1_reset_core_sync (
    .clk       (core_clk),
    .raw_rst_n (pcs1_rst_n),
    .rst_n     (pcs_reset_core_n[1])
  );

  llr_reset_sync u_pcs2_reset_core_sync (
    .clk       (core_clk),
    .raw_rst_n (pcs2_rst_n),
    .rst_n     (pcs_reset_core_n[2])
  );

  llr_reset_sync u_pcs3_reset_core_sync (
    .clk       (core_clk),
    .raw_rst_n (pcs3_rst_n),
    .rst_n     (pcs_reset_core_n[3])
  );

  // clock gates, g0 to g3 for the ports and g4 for the store
  logic [3:0] port_clock_enable;
  logic       store_clock_enable;
  logic [3:0] port_clock;
  logic       store_clock;

  llr_clock_gate u_gate0 (
    .clk         (core_clk),
    .enable      (port_clock_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (port_clock[0])
  );

  llr_clock_gate u_gate1 (
    .clk         (core_clk),
    .enable      (port_clock_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (port_clock[1])
  );

  llr_clock_gate u_gate2 (
    .clk         (core_clk),
    .enable      (port_clock_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (port_clock[2])
  );

  llr_clock_gate u_gate3 (
    .clk         (core_clk),
    .enable      (port_clock_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (port_clock[3])
  );

  llr_clock_gate u_gate4 (
    .clk         (core_clk),
    .enable      (store_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clock)
  );

  // gate enables and link state
  logic [3:0] link_up;
  logic [3:0] link_up_sync;
  logic [3:0] port_enable;
  logic       store_enable;
  logic [3:0] port_run;
  logic [3:0] port_idle;
  logic [3:0] fifo_busy;
  logic [3:0] gate_enable;
  logic [3:0] port_access_busy;
  logic       store_busy;

  assign link_up = {pcs3_rx_link_up, pcs2_rx_link_up, pcs1_rx_link_up, pcs0_rx_link_up};

  llr_tile_clock_control u_clock_control (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .pcs_rst_n          (pcs_reset_core_n),
    .link_up            (link_up),
    .port_enable        (port_enable),
    .store_enable       (store_enable),
    .port_idle          (port_idle),
    .fifo_busy          (fifo_busy),
    .port_access_busy   (port_access_busy),
    .store_busy         (store_busy),
    .link_up_sync       (link_up_sync),
    .port_run           (port_run),
    .gate_enable        (gate_enable),
    .port_clock_enable  (port_clock_enable),
    .store_clock_enable (store_clock_enable)
  );

  // register port
  logic        request_level;
  logic        held_write;
  logic [15:2] held_address;
  logic [31:0] held_wdata;
  logic        done_level;
  logic [31:0] answer_rdata;
  logic        answer_error;

  logic core_alive;

  llr_tile_register_port u_register_port (
    .clk           (cfg_clk),
    .rst_n         (cfg_reset_n),
    .core_ready    (core_ready_cfg),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .request_level (request_level),
    .held_write    (held_write),
    .held_address  (held_address),
    .held_wdata    (held_wdata),
    .done_level    (done_level),
    .answer_rdata  (answer_rdata),
    .answer_error  (answer_error),
    .core_alive    (core_alive)
  );

  logic [3:0]       config_select;
  logic             config_write;
  logic [2:0]       config_offset;
  logic [31:0]      config_wdata;
  logic [3:0][31:0] config_rdata;
  logic [3:0]       config_error;
  logic [3:0]       csr_req;
  logic             csr_write;
  logic [9:0]       csr_addr;
  logic [3:0]       csr_ack;
  logic [3:0][31:0] csr_rdata;

  llr_tile_register_block u_register_block (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .request_level      (request_level),
    .held_write         (held_write),
    .held_address       (held_address),
    .held_wdata         (held_wdata),
    .done_level         (done_level),
    .answer_rdata       (answer_rdata),
    .answer_error       (answer_error),
    .core_alive         (core_alive),
    .config_select      (config_select),
    .config_write       (config_write),
    .config_offset      (config_offset),
    .config_wdata       (config_wdata),
    .config_rdata       (config_rdata),
    .config_error       (config_error),
    .store_enable       (store_enable),
    .gate_enable        (gate_enable),
    .port_clock_enable  (port_clock_enable),
    .store_clock_enable (store_clock_enable),
    .link_up_sync       (link_up_sync),
    .port_run           (port_run),
    .port_idle          (port_idle),
    .port_access_busy   (port_access_busy),
    .csr_req            (csr_req),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_ack            (csr_ack),
    .csr_rdata          (csr_rdata)
  );

  // configuration slices beside the ports
  logic [3:0][7:0]  cfg_store_base;
  logic [3:0][8:0]  cfg_store_rows;
  logic [3:0][95:0] cfg_vl_size;
  logic [3:0][11:0] cfg_replay_timeout;
  logic [3:0][11:0] cfg_nak_timeout;
  logic [3:0][11:0] cfg_fc_period;
  logic [3:0][7:0]  cfg_ack_interval;

  llr_tile_port_config #(
    .PORT (0)
  ) u_config0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .select         (config_select[0]),
    .write          (config_write),
    .offset         (config_offset),
    .wdata          (config_wdata),
    .gate_enable    (gate_enable[0]),
    .rdata          (config_rdata[0]),
    .error          (config_error[0]),
    .port_enable    (port_enable[0]),
    .store_base     (cfg_store_base[0]),
    .store_rows     (cfg_store_rows[0]),
    .replay_timeout (cfg_replay_timeout[0]),
    .nak_timeout    (cfg_nak_timeout[0]),
    .fc_period      (cfg_fc_period[0]),
    .ack_interval   (cfg_ack_interval[0]),
    .vl_size        (cfg_vl_size[0])
  );

  llr_tile_port_config #(
    .PORT (1)
  ) u_config1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .select         (config_select[1]),
    .write          (config_write),
    .offset         (config_offset),
    .wdata          (config_wdata),
    .gate_enable    (gate_enable[1]),
    .rdata          (config_rdata[1]),
    .error          (config_error[1]),
    .port_enable    (port_enable[1]),
    .store_base     (cfg_store_base[1]),
    .store_rows     (cfg_store_rows[1]),
    .replay_timeout (cfg_replay_timeout[1]),
    .nak_timeout    (cfg_nak_timeout[1]),
    .fc_period      (cfg_fc_period[1]),
    .ack_interval   (cfg_ack_interval[1]),
    .vl_size        (cfg_vl_size[1])
  );

  llr_tile_port_config #(
    .PORT (2)
  ) u_config2 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .select         (config_select[2]),
    .write          (config_write),
    .offset         (config_offset),
    .wdata          (config_wdata),
    .gate_enable    (gate_enable[2]),
    .rdata          (config_rdata[2]),
    .error          (config_error[2]),
    .port_enable    (port_enable[2]),
    .store_base     (cfg_store_base[2]),
    .store_rows     (cfg_store_rows[2]),
    .replay_timeout (cfg_replay_timeout[2]),
    .nak_timeout    (cfg_nak_timeout[2]),
    .fc_period      (cfg_fc_period[2]),
    .ack_interval   (cfg_ack_interval[2]),
    .vl_size        (cfg_vl_size[2])
  );

  llr_tile_port_config #(
    .PORT (3)
  ) u_config3 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .select         (config_select[3]),
    .write          (config_write),
    .offset         (config_offset),
    .wdata          (config_wdata),
    .gate_enable    (gate_enable[3]),
    .rdata          (config_rdata[3]),
    .error          (config_error[3]),
    .port_enable    (port_enable[3]),
    .store_base     (cfg_store_base[3]),
    .store_rows     (cfg_store_rows[3]),
    .replay_timeout (cfg_replay_timeout[3]),
    .nak_timeout    (cfg_nak_timeout[3]),
    .fc_period      (cfg_fc_period[3]),
    .ack_interval   (cfg_ack_interval[3]),
    .vl_size        (cfg_vl_size[3])
  );

  // block-free totals
  logic [3:0][95:0] free_total;

  llr_tile_free_accumulator u_free0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .port_enable (port_enable[0]),
    .free_valid  (xbar0_rx_free_valid),
    .free_vl     (xbar0_rx_free_vl),
    .free_count  (xbar0_rx_free_count),
    .free_total  (free_total[0])
  );

  llr_tile_free_accumulator u_free1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .port_enable (port_enable[1]),
    .free_valid  (xbar1_rx_free_valid),
    .free_vl     (xbar1_rx_free_vl),
    .free_count  (xbar1_rx_free_count),
    .free_total  (free_total[1])
  );

  llr_tile_free_accumulator u_free2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .port_enable (port_enable[2]),
    .free_valid  (xbar2_rx_free_valid),
    .free_vl     (xbar2_rx_free_vl),
    .free_count  (xbar2_rx_free_count),
    .free_total  (free_total[2])
  );

  llr_tile_free_accumulator u_free3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .port_enable (port_enable[3]),
    .free_valid  (xbar3_rx_free_valid),
    .free_vl     (xbar3_rx_free_vl),
    .free_count  (xbar3_rx_free_count),
    .free_total  (free_total[3])
  );

  // replay store on g4
  logic [1:0]        slot;
  logic [3:0][1:0]   store_bank;
  logic [3:0]        store_req;
  logic [3:0]        store_we;
  logic [3:0][7:0]   store_row;
  logic [3:0][255:0] store_wdata;
  logic [3:0][255:0] store_rdata;
  logic [3:0]        store_rvalid;

  llr_tile_slot u_slot (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .slot       (slot),
    .store_bank (store_bank)
  );

  llr_tile_store u_store (
    .clk       (store_clock),
    .rst_n     (core_reset_n),
    .slot         (slot),
    .port_request (store_req),
    .port_write   (store_we),
    .port_row     (store_row),
    .port_wdata   (store_wdata),
    .port_rdata   (store_rdata),
    .port_rvalid  (store_rvalid),
    .busy         (store_busy)
  );

  // port partitions
  llr_port u_port0 (
    .core_clk           (port_clock[0]),
    .core_rst_n         (core_reset_n),
    .pcs_clk            (pcs_clk0),
    .pcs_rst_n          (pcs_reset_n[0]),
    .xbar_tx_data       (xbar0_tx_data),
    .xbar_tx_valid      (xbar0_tx_valid),
    .xbar_tx_ready      (xbar0_tx_ready),
    .xbar_tx_sop        (xbar0_tx_sop),
    .xbar_tx_eop        (xbar0_tx_eop),
    .xbar_tx_bytes      (xbar0_tx_bytes),
    .xbar_tx_vl         (xbar0_tx_vl),
    .xbar_tx_credit     (xbar0_tx_credit),
    .xbar_rx_data       (xbar0_rx_data),
    .xbar_rx_valid      (xbar0_rx_valid),
    .xbar_rx_ready      (xbar0_rx_ready),
    .xbar_rx_sop        (xbar0_rx_sop),
    .xbar_rx_eop        (xbar0_rx_eop),
    .xbar_rx_bytes      (xbar0_rx_bytes),
    .xbar_rx_vl         (xbar0_rx_vl),
    .xbar_rx_error      (xbar0_rx_error),
    .free_total         (free_total[0]),
    .pcs_rx_data        (pcs0_rx_data),
    .pcs_rx_valid       (pcs0_rx_valid),
    .pcs_rx_sop         (pcs0_rx_sop),
    .pcs_rx_eop         (pcs0_rx_eop),
    .pcs_rx_link_up     (pcs0_rx_link_up),
    .pcs_tx_data        (pcs0_tx_data),
    .pcs_tx_valid       (pcs0_tx_valid),
    .pcs_tx_sop         (pcs0_tx_sop),
    .pcs_tx_eop         (pcs0_tx_eop),
    .pcs_tx_ready       (pcs0_tx_ready),
    .store_bank         (store_bank[0]),
    .store_req          (store_req[0]),
    .store_we           (store_we[0]),
    .store_row          (store_row[0]),
    .store_wdata        (store_wdata[0]),
    .store_rdata        (store_rdata[0]),
    .store_rvalid       (store_rvalid[0]),
    .cfg_store_base     (cfg_store_base[0]),
    .cfg_store_rows     (cfg_store_rows[0]),
    .cfg_vl_size        (cfg_vl_size[0]),
    .cfg_replay_timeout (cfg_replay_timeout[0]),
    .cfg_nak_timeout    (cfg_nak_timeout[0]),
    .cfg_fc_period      (cfg_fc_period[0]),
    .cfg_ack_interval   (cfg_ack_interval[0]),
    .csr_req            (csr_req[0]),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_ack            (csr_ack[0]),
    .csr_rdata          (csr_rdata[0]),
    .port_run           (port_run[0]),
    .port_idle          (port_idle[0]),
    .fifo_busy          (fifo_busy[0]),
    .scan_en            (scan_en),
    .scan_in0           (scan_in0),
    .scan_in1           (scan_in1),
    .scan_in2           (scan_in2),
    .scan_in3           (scan_in3),
    .scan_in4           (scan_in4),
    .scan_in5           (scan_in5),
    .scan_in6           (scan_in6),
    .scan_in7           (scan_in7),
    .scan_in8           (scan_in8),
    .scan_out0          (scan_out0),
    .scan_out1          (scan_out1),
    .scan_out2          (scan_out2),
    .scan_out3          (scan_out3),
    .scan_out4          (scan_out4),
    .scan_out5          (scan_out5),
    .scan_out6          (scan_out6),
    .scan_out7          (scan_out7),
    .scan_out8          (scan_out8)
  );

  llr_port u_port1 (
    .core_clk           (port_clock[1]),
    .core_rst_n         (core_reset_n),
    .pcs_clk            (pcs_clk1),
    .pcs_rst_n          (pcs_reset_n[1]),
    .xbar_tx_data       (xbar1_tx_data),
    .xbar_tx_valid      (xbar1_tx_valid),
    .xbar_tx_ready      (xbar1_tx_ready),
    .xbar_tx_sop        (xbar1_tx_sop),
    .xbar_tx_eop        (xbar1_tx_eop),
    .xbar_tx_bytes      (xbar1_tx_bytes),
    .xbar_tx_vl         (xbar1_tx_vl),
    .xbar_tx_credit     (xbar1_tx_credit),
    .xbar_rx_data       (xbar1_rx_data),
    .xbar_rx_valid      (xbar1_rx_valid),
    .xbar_rx_ready      (xbar1_rx_ready),
    .xbar_rx_sop        (xbar1_rx_sop),
    .xbar_rx_eop        (xbar1_rx_eop),
    .xbar_rx_bytes      (xbar1_rx_bytes),
    .xbar_rx_vl         (xbar1_rx_vl),
    .xbar_rx_error      (xbar1_rx_error),
    .free_total         (free_total[1]),
    .pcs_rx_data        (pcs1_rx_data),
    .pcs_rx_valid       (pcs1_rx_valid),
    .pcs_rx_sop         (pcs1_rx_sop),
    .pcs_rx_eop         (pcs1_rx_eop),
    .pcs_rx_link_up     (pcs1_rx_link_up),
    .pcs_tx_data        (pcs1_tx_data),
    .pcs_tx_valid       (pcs1_tx_valid),
    .pcs_tx_sop         (pcs1_tx_sop),
    .pcs_tx_eop         (pcs1_tx_eop),
    .pcs_tx_ready       (pcs1_tx_ready),
    .store_bank         (store_bank[1]),
    .store_req          (store_req[1]),
    .store_we           (store_we[1]),
    .store_row          (store_row[1]),
    .store_wdata        (store_wdata[1]),
    .store_rdata        (store_rdata[1]),
    .store_rvalid       (store_rvalid[1]),
    .cfg_store_base     (cfg_store_base[1]),
    .cfg_store_rows     (cfg_store_rows[1]),
    .cfg_vl_size        (cfg_vl_size[1]),
    .cfg_replay_timeout (cfg_replay_timeout[1]),
    .cfg_nak_timeout    (cfg_nak_timeout[1]),
    .cfg_fc_period      (cfg_fc_period[1]),
    .cfg_ack_interval   (cfg_ack_interval[1]),
    .csr_req            (csr_req[1]),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_ack            (csr_ack[1]),
    .csr_rdata          (csr_rdata[1]),
    .port_run           (port_run[1]),
    .port_idle          (port_idle[1]),
    .fifo_busy          (fifo_busy[1]),
    .scan_en            (scan_en),
    .scan_in0           (scan_in9),
    .scan_in1           (scan_in10),
    .scan_in2           (scan_in11),
    .scan_in3           (scan_in12),
    .scan_in4           (scan_in13),
    .scan_in5           (scan_in14),
    .scan_in6           (scan_in15),
    .scan_in7           (scan_in16),
    .scan_in8           (scan_in17),
    .scan_out0          (scan_out9),
    .scan_out1          (scan_out10),
    .scan_out2          (scan_out11),
    .scan_out3          (scan_out12),
    .scan_out4          (scan_out13),
    .scan_out5          (scan_out14),
    .scan_out6          (scan_out15),
    .scan_out7          (scan_out16),
    .scan_out8          (scan_out17)
  );

  llr_port u_port2 (
    .core_clk           (port_clock[2]),
    .core_rst_n         (core_reset_n),
    .pcs_clk            (pcs_clk2),
    .pcs_rst_n          (pcs_reset_n[2]),
    .xbar_tx_data       (xbar2_tx_data),
    .xbar_tx_valid      (xbar2_tx_valid),
    .xbar_tx_ready      (xbar2_tx_ready),
    .xbar_tx_sop        (xbar2_tx_sop),
    .xbar_tx_eop        (xbar2_tx_eop),
    .xbar_tx_bytes      (xbar2_tx_bytes),
    .xbar_tx_vl         (xbar2_tx_vl),
    .xbar_tx_credit     (xbar2_tx_credit),
    .xbar_rx_data       (xbar2_rx_data),
    .xbar_rx_valid      (xbar2_rx_valid),
    .xbar_rx_ready      (xbar2_rx_ready),
    .xbar_rx_sop        (xbar2_rx_sop),
    .xbar_rx_eop        (xbar2_rx_eop),
    .xbar_rx_bytes      (xbar2_rx_bytes),
    .xbar_rx_vl         (xbar2_rx_vl),
    .xbar_rx_error      (xbar2_rx_error),
    .free_total         (free_total[2]),
    .pcs_rx_data        (pcs2_rx_data),
    .pcs_rx_valid       (pcs2_rx_valid),
    .pcs_rx_sop         (pcs2_rx_sop),
    .pcs_rx_eop         (pcs2_rx_eop),
    .pcs_rx_link_up     (pcs2_rx_link_up),
    .pcs_tx_data        (pcs2_tx_data),
    .pcs_tx_valid       (pcs2_tx_valid),
    .pcs_tx_sop         (pcs2_tx_sop),
    .pcs_tx_eop         (pcs2_tx_eop),
    .pcs_tx_ready       (pcs2_tx_ready),
    .store_bank         (store_bank[2]),
    .store_req          (store_req[2]),
    .store_we           (store_we[2]),
    .store_row          (store_row[2]),
    .store_wdata        (store_wdata[2]),
    .store_rdata        (store_rdata[2]),
    .store_rvalid       (store_rvalid[2]),
    .cfg_store_base     (cfg_store_base[2]),
    .cfg_store_rows     (cfg_store_rows[2]),
    .cfg_vl_size        (cfg_vl_size[2]),
    .cfg_replay_timeout (cfg_replay_timeout[2]),
    .cfg_nak_timeout    (cfg_nak_timeout[2]),
    .cfg_fc_period      (cfg_fc_period[2]),
    .cfg_ack_interval   (cfg_ack_interval[2]),
    .csr_req            (csr_req[2]),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_ack            (csr_ack[2]),
    .csr_rdata          (csr_rdata[2]),
    .port_run           (port_run[2]),
    .port_idle          (port_idle[2]),
    .fifo_busy          (fifo_busy[2]),
    .scan_en            (scan_en),
    .scan_in0           (scan_in18),
    .scan_in1           (scan_in19),
    .scan_in2           (scan_in20),
    .scan_in3           (scan_in21),
    .scan_in4           (scan_in22),
    .scan_in5           (scan_in23),
    .scan_in6           (scan_in24),
    .scan_in7           (scan_in25),
    .scan_in8           (scan_in26),
    .scan_out0          (scan_out18),
    .scan_out1          (scan_out19),
    .scan_out2          (scan_out20),
    .scan_out3          (scan_out21),
    .scan_out4          (scan_out22),
    .scan_out5          (scan_out23),
    .scan_out6          (scan_out24),
    .scan_out7          (scan_out25),
    .scan_out8          (scan_out26)
  );

  llr_port u_port3 (
    .core_clk           (port_clock[3]),
    .core_rst_n         (core_reset_n),
    .pcs_clk            (pcs_clk3),
    .pcs_rst_n          (pcs_reset_n[3]),
    .xbar_tx_data       (xbar3_tx_data),
    .xbar_tx_valid      (xbar3_tx_valid),
    .xbar_tx_ready      (xbar3_tx_ready),
    .xbar_tx_sop        (xbar3_tx_sop),
    .xbar_tx_eop        (xbar3_tx_eop),
    .xbar_tx_bytes      (xbar3_tx_bytes),
    .xbar_tx_vl         (xbar3_tx_vl),
    .xbar_tx_credit     (xbar3_tx_credit),
    .xbar_rx_data       (xbar3_rx_data),
    .xbar_rx_valid      (xbar3_rx_valid),
    .xbar_rx_ready      (xbar3_rx_ready),
    .xbar_rx_sop        (xbar3_rx_sop),
    .xbar_rx_eop        (xbar3_rx_eop),
    .xbar_rx_bytes      (xbar3_rx_bytes),
    .xbar_rx_vl         (xbar3_rx_vl),
    .xbar_rx_error      (xbar3_rx_error),
    .free_total         (free_total[3]),
    .pcs_rx_data        (pcs3_rx_data),
    .pcs_rx_valid       (pcs3_rx_valid),
    .pcs_rx_sop         (pcs3_rx_sop),
    .pcs_rx_eop         (pcs3_rx_eop),
    .pcs_rx_link_up     (pcs3_rx_link_up),
    .pcs_tx_data        (pcs3_tx_data),
    .pcs_tx_valid       (pcs3_tx_valid),
    .pcs_tx_sop         (pcs3_tx_sop),
    .pcs_tx_eop         (pcs3_tx_eop),
    .pcs_tx_ready       (pcs3_tx_ready),
    .store_bank         (store_bank[3]),
    .store_req          (store_req[3]),
    .store_we           (store_we[3]),
    .store_row          (store_row[3]),
    .store_wdata        (store_wdata[3]),
    .store_rdata        (store_rdata[3]),
    .store_rvalid       (store_rvalid[3]),
    .cfg_store_base     (cfg_store_base[3]),
    .cfg_store_rows     (cfg_store_rows[3]),
    .cfg_vl_size        (cfg_vl_size[3]),
    .cfg_replay_timeout (cfg_replay_timeout[3]),
    .cfg_nak_timeout    (cfg_nak_timeout[3]),
    .cfg_fc_period      (cfg_fc_period[3]),
    .cfg_ack_interval   (cfg_ack_interval[3]),
    .csr_req            (csr_req[3]),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_ack            (csr_ack[3]),
    .csr_rdata          (csr_rdata[3]),
    .port_run           (port_run[3]),
    .port_idle          (port_idle[3]),
    .fifo_busy          (fifo_busy[3]),
    .scan_en            (scan_en),
    .scan_in0           (scan_in27),
    .scan_in1           (scan_in28),
    .scan_in2           (scan_in29),
    .scan_in3           (scan_in30),
    .scan_in4           (scan_in31),
    .scan_in5           (scan_in32),
    .scan_in6           (scan_in33),
    .scan_in7           (scan_in34),
    .scan_in8           (scan_in35),
    .scan_out0          (scan_out27),
    .scan_out1          (scan_out28),
    .scan_out2          (scan_out29),
    .scan_out3          (scan_out30),
    .scan_out4          (scan_out31),
    .scan_out5          (scan_out32),
    .scan_out6          (scan_out33),
    .scan_out7          (scan_out34),
    .scan_out8          (scan_out35)
  );

  // The tile's own scan outputs are low until its chains are stitched to them.
  assign scan_out36 = 1'b0;
  assign scan_out37 = 1'b0;
  assign scan_out38 = 1'b0;
  assign scan_out39 = 1'b0;
  assign scan_out40 = 1'b0;
  assign scan_out41 = 1'b0;
  assign scan_out42 = 1'b0;
  assign scan_out43 = 1'b0;

endmodule
