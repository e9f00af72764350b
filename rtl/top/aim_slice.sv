// Top level of one array-intersect materializer slice.
module aim_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // VALUE INPUT
  input  logic [511:0] in_val_tdata,
  input  logic [63:0]  in_val_tkeep,
  input  logic         in_val_tlast,
  input  logic         in_val_tvalid,
  output logic         in_val_tready,

  // OFFSET INPUT
  input  logic [511:0] in_off_tdata,
  input  logic [63:0]  in_off_tkeep,
  input  logic         in_off_tlast,
  input  logic         in_off_tvalid,
  output logic         in_off_tready,

  // VALUE RESULT
  output logic [511:0] out_val_tdata,
  output logic [63:0]  out_val_tkeep,
  output logic         out_val_tlast,
  output logic         out_val_tvalid,
  input  logic         out_val_tready,

  // OFFSET RESULT
  output logic [511:0] out_off_tdata,
  output logic [63:0]  out_off_tkeep,
  output logic         out_off_tlast,
  output logic         out_off_tvalid,
  input  logic         out_off_tready,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  import aim_pkg::*;

  // RESETS
  logic         core_rst_sync_n;
  logic         reg_rst_sync_n;
  logic         partition_rst_n;
  logic         core_ready_reg;

  // INGEST
  logic [511:0] val_data;
  logic [7:0]   val_lanes;
  logic         val_last;
  logic         val_valid;
  logic         val_ready;
  logic [511:0] off_data;
  logic [15:0]  off_lanes;
  logic         off_last;
  logic         off_valid;
  logic         off_ready;
  logic         val_open_request;
  logic         off_open_request;
  logic         val_close;
  logic         off_close;
  logic         val_keep;
  logic         off_keep;
  logic         val_port_accept;
  logic         off_port_accept;
  logic         val_port_end;
  logic         off_port_end;
  logic         val_window_open;
  logic         off_window_open;

  // COMMAND AND DEALER
  logic         query_active;
  logic         load_val_ready;
  logic         dealer_val_ready;
  logic         dealer_off_ready;
  logic         query_go;
  logic         query_taken;
  logic         dealer_idle;
  logic         epoch_load;
  logic [1023:0] dealer_key;               // one bus a tile pair, pipes 0 to 3 in the low half
  logic [63:0]  dealer_valid;
  logic [15:0]  dealer_first;
  logic [15:0]  dealer_last;
  logic [7:0]   dealer_clear;
  logic [4:0]   order_count;
  logic [79:0]  order_slot;
  logic [31:0]  credit_stage;
  logic [4:0]   credit_row;
  logic [15:0]  credit_rowend;
  logic [4:0]   rows_accepted;
  logic [3:0]   elements_accepted;
  logic [3:0]   wraps_started;

  // LOAD PATH
  logic [1023:0] tile_key;
  logic [7:0]   build_valid;
  logic         build_start;
  logic [63:0]  load_seed0;
  logic [63:0]  load_seed1;
  logic [15:0]  load_epoch_init;

  // REPEATER STAGES
  // One copy for the upper tiles and one for the lower, each placed along
  // its own wire from the dealer.
  logic [511:0] north_key;
  logic [31:0]  north_valid;
  logic [7:0]   north_first;
  logic [7:0]   north_last;
  logic [3:0]   north_clear;
  logic [7:0]   north_build_valid;
  logic         north_build_start;
  logic [63:0]  north_seed0;
  logic [63:0]  north_seed1;
  logic [15:0]  north_epoch_init;
  logic [511:0] south_key;
  logic [31:0]  south_valid;
  logic [7:0]   south_first;
  logic [7:0]   south_last;
  logic [3:0]   south_clear;
  logic [7:0]   south_build_valid;
  logic         south_build_start;
  logic [63:0]  south_seed0;
  logic [63:0]  south_seed1;
  logic [15:0]  south_epoch_init;

  // PARTITION SCAN PINS
  logic [19:0]  partition_scan_in;
  logic [19:0]  partition_scan_out;

  // TILE RESULTS
  logic [7:0]   surv_valid;
  logic [7:0]   surv_hit;
  logic [7:0]   surv_last;
  logic [511:0] surv_key;
  logic [3:0]   tile_busy;
  logic [3:0]   tile_fail;
  logic [7:0]   tile_keys [TILES];

  // REGISTER PORT
  logic         request_level;
  logic         request_write;
  logic [7:0]   request_addr;
  logic [31:0]  request_wdata;
  logic         acknowledge_level;
  logic [31:0]  core_rdata;
  logic         command_write;
  logic [1:0]   command_op;
  logic [1:0]   pending_op;
  logic [8:0]   status;
  logic [63:0]  seed0_shadow;
  logic [63:0]  seed1_shadow;
  logic [15:0]  epoch_init_shadow;
  logic [3:0]   survivors_sent;

  aim_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  aim_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (reg_rst_sync_n)
  );

  // The register port holds off while the core is in reset, so it sees the
  // core reset through a synchronizer of its own.
  aim_reset_sync u_core_reset_reg_sync (
    .clk         (reg_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_ready_reg)
  );

  // One more stage lets the partition reset be placed and buffered like data.
  always_ff @(posedge core_clk) begin
    partition_rst_n <= core_rst_sync_n;
  end

  aim_ingest u_ingest (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .in_val_tdata     (in_val_tdata),
    .in_val_tkeep     (in_val_tkeep),
    .in_val_tlast     (in_val_tlast),
    .in_val_tvalid    (in_val_tvalid),
    .in_val_tready    (in_val_tready),
    .in_off_tdata     (in_off_tdata),
    .in_off_tkeep     (in_off_tkeep),
    .in_off_tlast     (in_off_tlast),
    .in_off_tvalid    (in_off_tvalid),
    .in_off_tready    (in_off_tready),
    .val_open_request (val_open_request),
    .off_open_request (off_open_request),
    .val_close        (val_close),
    .off_close        (off_close),
    .val_keep         (val_keep),
    .off_keep         (off_keep),
    .val_port_accept  (val_port_accept),
    .off_port_accept  (off_port_accept),
    .val_port_end     (val_port_end),
    .off_port_end     (off_port_end),
    .val_window_open  (val_window_open),
    .off_window_open  (off_window_open),
    .val_data         (val_data),
    .val_lanes        (val_lanes),
    .val_last         (val_last),
    .val_valid        (val_valid),
    .val_ready        (val_ready),
    .off_data         (off_data),
    .off_lanes        (off_lanes),
    .off_last         (off_last),
    .off_valid        (off_valid),
    .off_ready        (off_ready)
  );

  // STREAM OWNERSHIP
  assign val_ready = query_active ? dealer_val_ready : load_val_ready;
  assign off_ready = query_active & dealer_off_ready;

  aim_command u_command (
    .core_clk          (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .command_write     (command_write),
    .command_op        (command_op),
    .pending_op        (pending_op),
    .status            (status),
    .seed0_shadow      (seed0_shadow),
    .seed1_shadow      (seed1_shadow),
    .epoch_init_shadow (epoch_init_shadow),
    .val_open_request  (val_open_request),
    .off_open_request  (off_open_request),
    .val_close         (val_close),
    .off_close         (off_close),
    .val_keep          (val_keep),
    .off_keep          (off_keep),
    .val_port_accept   (val_port_accept),
    .off_port_accept   (off_port_accept),
    .val_port_end      (val_port_end),
    .off_port_end      (off_port_end),
    .val_window_open   (val_window_open),
    .off_window_open   (off_window_open),
    .val_data          (val_data),
    .val_lanes         (val_lanes),
    .val_last          (val_last),
    .val_valid         (val_valid & ~query_active),
    .load_val_ready    (load_val_ready),
    .query_active      (query_active),
    .query_go          (query_go),
    .query_taken       (query_taken),
    .dealer_idle       (dealer_idle),
    .epoch_load        (epoch_load),
    .dealer_key        (dealer_key),
    .tile_key          (tile_key),
    .build_valid       (build_valid),
    .build_start       (build_start),
    .cfg_seed0         (load_seed0),
    .cfg_seed1         (load_seed1),
    .cfg_epoch_init    (load_epoch_init),
    .tile_busy         (tile_busy),
    .tile_fail         (tile_fail)
  );

  aim_dealer u_dealer (
    .core_clk          (core_clk),
    .rst_n             (core_rst_sync_n),
    .val_data          (val_data),
    .val_lanes         (val_lanes),
    .val_last          (val_last),
    .val_valid         (val_valid & query_active),
    .val_ready         (dealer_val_ready),
    .off_data          (off_data),
    .off_lanes         (off_lanes),
    .off_last          (off_last),
    .off_valid         (off_valid & query_active),
    .off_ready         (dealer_off_ready),
    .query_go          (query_go),
    .query_taken       (query_taken),
    .idle              (dealer_idle),
    .epoch_load        (epoch_load),
    .epoch_init        (load_epoch_init),
    .deal_key          (dealer_key),
    .deal_valid        (dealer_valid),
    .deal_first        (dealer_first),
    .deal_last         (dealer_last),
    .deal_clear        (dealer_clear),
    .order_count       (order_count),
    .order_slot        (order_slot),
    .credit_stage      (credit_stage),
    .credit_row        (credit_row),
    .credit_rowend     (credit_rowend),
    .rows_accepted     (rows_accepted),
    .elements_accepted (elements_accepted),
    .wraps_started     (wraps_started),
    .scan_en           (scan_en)
  );

  aim_repeater #(
    .PIPES (4)
  ) u_repeater_north (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .tile_key         (tile_key[511:0]),
    .dealer_valid     (dealer_valid[31:0]),
    .dealer_first     (dealer_first[7:0]),
    .dealer_last      (dealer_last[7:0]),
    .dealer_clear     (dealer_clear[3:0]),
    .build_valid      (build_valid),
    .build_start      (build_start),
    .seed0            (load_seed0),
    .seed1            (load_seed1),
    .epoch_init       (load_epoch_init),
    .deal_key         (north_key),
    .deal_valid       (north_valid),
    .deal_first       (north_first),
    .deal_last        (north_last),
    .deal_clear       (north_clear),
    .tile_build_valid (north_build_valid),
    .tile_build_start (north_build_start),
    .cfg_seed0        (north_seed0),
    .cfg_seed1        (north_seed1),
    .cfg_epoch_init   (north_epoch_init)
  );

  aim_repeater #(
    .PIPES (4)
  ) u_repeater_south (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .tile_key         (tile_key[1023:512]),
    .dealer_valid     (dealer_valid[63:32]),
    .dealer_first     (dealer_first[15:8]),
    .dealer_last      (dealer_last[15:8]),
    .dealer_clear     (dealer_clear[7:4]),
    .build_valid      (build_valid),
    .build_start      (build_start),
    .seed0            (load_seed0),
    .seed1            (load_seed1),
    .epoch_init       (load_epoch_init),
    .deal_key         (south_key),
    .deal_valid       (south_valid),
    .deal_first       (south_first),
    .deal_last        (south_last),
    .deal_clear       (south_clear),
    .tile_build_valid (south_build_valid),
    .tile_build_start (south_build_start),
    .cfg_seed0        (south_seed0),
    .cfg_seed1        (south_seed1),
    .cfg_epoch_init   (south_epoch_init)
  );

  probe_tile u_tile0 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .deal_key       (north_key),
    .deal_valid     (north_valid[15:0]),
    .deal_first     (north_first),
    .deal_last      (north_last),
    .deal_clear     (north_clear[1:0]),
    .build_valid    (north_build_valid),
    .build_start    (north_build_start),
    .cfg_seed0      (north_seed0),
    .cfg_seed1      (north_seed1),
    .cfg_epoch_init (north_epoch_init),
    .surv_valid     (surv_valid[1:0]),
    .surv_hit       (surv_hit[1:0]),
    .surv_last      (surv_last[1:0]),
    .surv_key       (surv_key[127:0]),
    .stat_busy      (tile_busy[0]),
    .stat_fail      (tile_fail[0]),
    .stat_keys      (tile_keys[0]),
    .scan_en        (scan_en),
    .scan_in        (partition_scan_in[3:0]),
    .scan_out       (partition_scan_out[3:0])
  );

  probe_tile u_tile1 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .deal_key       (north_key),
    .deal_valid     (north_valid[31:16]),
    .deal_first     (north_first),
    .deal_last      (north_last),
    .deal_clear     (north_clear[3:2]),
    .build_valid    (north_build_valid),
    .build_start    (north_build_start),
    .cfg_seed0      (north_seed0),
    .cfg_seed1      (north_seed1),
    .cfg_epoch_init (north_epoch_init),
    .surv_valid     (surv_valid[3:2]),
    .surv_hit       (surv_hit[3:2]),
    .surv_last      (surv_last[3:2]),
    .surv_key       (surv_key[255:128]),
    .stat_busy      (tile_busy[1]),
    .stat_fail      (tile_fail[1]),
    .stat_keys      (tile_keys[1]),
    .scan_en        (scan_en),
    .scan_in        (partition_scan_in[7:4]),
    .scan_out       (partition_scan_out[7:4])
  );

  probe_tile u_tile2 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .deal_key       (south_key),
    .deal_valid     (south_valid[15:0]),
    .deal_first     (south_first),
    .deal_last      (south_last),
    .deal_clear     (south_clear[1:0]),
    .build_valid    (south_build_valid),
    .build_start    (south_build_start),
    .cfg_seed0      (south_seed0),
    .cfg_seed1      (south_seed1),
    .cfg_epoch_init (south_epoch_init),
    .surv_valid     (surv_valid[5:4]),
    .surv_hit       (surv_hit[5:4]),
    .surv_last      (surv_last[5:4]),
    .surv_key       (surv_key[383:256]),
    .stat_busy      (tile_busy[2]),
    .stat_fail      (tile_fail[2]),
    .stat_keys      (tile_keys[2]),
    .scan_en        (scan_en),
    .scan_in        (partition_scan_in[11:8]),
    .scan_out       (partition_scan_out[11:8])
  );

  probe_tile u_tile3 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .deal_key       (south_key),
    .deal_valid     (south_valid[31:16]),
    .deal_first     (south_first),
    .deal_last      (south_last),
    .deal_clear     (south_clear[3:2]),
    .build_valid    (south_build_valid),
    .build_start    (south_build_start),
    .cfg_seed0      (south_seed0),
    .cfg_seed1      (south_seed1),
    .cfg_epoch_init (south_epoch_init),
    .surv_valid     (surv_valid[7:6]),
    .surv_hit       (surv_hit[7:6]),
    .surv_last      (surv_last[7:6]),
    .surv_key       (surv_key[511:384]),
    .stat_busy      (tile_busy[3]),
    .stat_fail      (tile_fail[3]),
    .stat_keys      (tile_keys[3]),
    .scan_en        (scan_en),
    .scan_in        (partition_scan_in[15:12]),
    .scan_out       (partition_scan_out[15:12])
  );

  compactor u_compactor (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .surv_valid     (surv_valid),
    .surv_hit       (surv_hit),
    .surv_last      (surv_last),
    .surv_key       (surv_key),
    .order_count    (order_count),
    .order_slot     (order_slot),
    .credit_stage   (credit_stage),
    .credit_row     (credit_row),
    .credit_rowend  (credit_rowend),
    .out_val_tdata  (out_val_tdata),
    .out_val_tkeep  (out_val_tkeep),
    .out_val_tlast  (out_val_tlast),
    .out_val_tvalid (out_val_tvalid),
    .out_val_tready (out_val_tready),
    .out_off_tdata  (out_off_tdata),
    .out_off_tkeep  (out_off_tkeep),
    .out_off_tlast  (out_off_tlast),
    .out_off_tvalid (out_off_tvalid),
    .out_off_tready (out_off_tready),
    .stat_survivors (survivors_sent),
    .scan_en        (scan_en),
    .scan_in        (partition_scan_in[19:16]),
    .scan_out       (partition_scan_out[19:16])
  );

  // SCAN
  // Chains 0 to 19 pass the partitions. Chains 20 to 23 are the top's own
  // and are stitched in the layout.
  aim_scan_stage #(
    .CHAINS (20)
  ) u_scan_stage (
    .core_clk           (core_clk),
    .port_scan_in       (scan_in[19:0]),
    .partition_scan_in  (partition_scan_in),
    .partition_scan_out (partition_scan_out),
    .port_scan_out      (scan_out[19:0])
  );

  assign scan_out[23:20] = 4'd0;

  aim_reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .rst_n             (reg_rst_sync_n),
    .core_ready        (core_ready_reg),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .core_rdata        (core_rdata)
  );

  aim_reg_bank u_reg_bank (
    .core_clk          (core_clk),
    .rst_n             (core_rst_sync_n),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .core_rdata        (core_rdata),
    .command_write     (command_write),
    .command_op        (command_op),
    .pending_op        (pending_op),
    .status            (status),
    .seed0_shadow      (seed0_shadow),
    .seed1_shadow      (seed1_shadow),
    .epoch_init_shadow (epoch_init_shadow),
    .build_keys        (tile_keys[0]),
    .rows_accepted     (rows_accepted),
    .elements_accepted (elements_accepted),
    .survivors_sent    (survivors_sent),
    .wraps_started     (wraps_started)
  );

endmodule
