// Expert-choice router

module ecr_router (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_clk,
  input  logic         test_rst_n,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [511:0] ing_data,
  input  logic         ing_last,

  output logic         cw_tvalid,
  input  logic         cw_tready,
  output logic [127:0] cw_tdata,
  output logic         cw_tlast,

  output logic         gl_tvalid,
  input  logic         gl_tready,
  output logic [255:0] gl_tdata,
  output logic         gl_tlast,

  input  logic [520:0] act_in,
  output logic [520:0] act_out,

  input  logic         ring_shift,
  input  logic         ring_apply,
  input  logic [15:0]  ring_din,
  output logic [15:0]  ring_dout,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // Clocks and resets
  logic              clk_core;
  logic              clk_ring;
  logic [3:0]        shift_clk;
  logic              core_rst_sync_n;
  logic              ring_rst_sync_n;
  logic [3:0]        part_rst_n;

  // Partition ports
  logic [3:0]        sc_valid;
  logic [3:0]        sc_beat;
  logic [3:0][127:0] sc_data;
  logic [3:0]        sc_last;
  logic [3:0]        cd_valid;
  logic [3:0][8:0]   cd_token;
  logic [3:0][59:0]  cd_score;
  logic [3:0][15:0]  cd_expert;
  logic [3:0][3:0]   cd_mask;
  logic [3:0]        fb_valid;
  logic [3:0][8:0]   fb_token;
  logic [3:0][3:0]   fb_keep;
  logic [3:0][15:0]  fb_expert;
  logic [3:0][7:0]   fb_slot;
  logic [3:0]        gd_grant;
  logic [3:0]        gd_valid;
  logic [3:0][3:0]   gd_expert;
  logic [3:0][255:0] gd_list;
  logic [3:0][4:0]   cfg_capacity;
  logic [3:0][15:0]  cfg_active;
  logic [3:0]        cfg_pass2_start;
  logic [3:0]        cfg_bist_start;
  logic [3:0]        st_buf_free;
  logic [3:0]        st_pass1_done;
  logic [3:0]        st_bist_done;
  logic [3:0]        st_bist_fail;
  logic [3:0][520:0] part_act_in;
  logic [3:0][520:0] part_act_out;

  // Configuration
  logic              apply_request;
  logic [73:0]       apply_data;
  logic              apply_ack;
  logic [4:0]        config_capacity;
  logic [2:0]        config_topk;
  logic [63:0]       config_active;
  logic              bist_request;
  logic              clear_frame_error;
  logic [8:0]        core_status;

  // Ingress and batch control
  logic              frame_error;
  logic              ingress_idle;
  logic              block_batches;
  logic [1:0][4:0]   snapshot_capacity;
  logic [1:0][2:0]   snapshot_topk;
  logic [1:0][63:0]  snapshot_active;
  logic [2:0]        batch_topk;
  logic              output_buffer;

  // Merge and renormalization
  logic              slot_token_valid;
  logic [8:0]        slot_token;
  logic [3:0]        slot_valid;
  logic [3:0][14:0]  slot_score;
  logic [3:0][5:0]   slot_expert;
  logic              combine_write;
  logic [8:0]        combine_token;
  logic [63:0]       combine_weights;
  logic [28:0]       combine_meta;

  // Gather dump
  logic              gather_write;
  logic [5:0]        gather_address;
  logic [255:0]      gather_data;

  // Egress
  logic [1:0]        cw_pending;
  logic [1:0]        gl_pending;
  logic              cw_sent;
  logic              cw_sent_buffer;
  logic              gl_sent;
  logic              gl_sent_buffer;
  logic              cw_read_valid;
  logic              cw_read_buffer;
  logic [8:0]        cw_read_token;
  logic [101:0]      cw_read_beat;
  logic [101:0]      cw_beat;
  logic              gl_read_valid;
  logic              gl_read_buffer;
  logic [5:0]        gl_read_expert;
  logic [255:0]      gl_read_row;
  logic              cw_tvalid_reg;
  logic              gl_tvalid_reg;

  // Memory test
  logic              top_bist_start;
  logic              top_bist_finish;
  logic              top_bist_fail;
  logic              bist_active;
  logic              bist_enable;
  logic              bist_write;
  logic [7:0]        bist_address;
  logic              bist_pattern;
  logic [3:0][63:0]  bist_weight_data;
  logic [3:0][31:0]  bist_meta_data;
  logic [1:0][255:0] bist_list_data;

  // Divide the test clock into four shift phases
  ecr_shift_divider u_shift_divider (
    .test_clk   (test_clk),
    .test_rst_n (test_rst_n),
    .shift_clk  (shift_clk)
  );

  // Select the core clock, phase 0 in shift
  ecr_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (shift_clk[0]),
    .select  (test_mode && scan_en),
    .clk_out (clk_core)
  );

  // Run the ring on the core clock in test mode
  ecr_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_ring)
  );

  // Synchronize the resets
  ecr_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  ecr_reset_sync u_ring_reset_sync (
    .clk       (clk_ring),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_rst_sync_n)
  );

  // Register each partition's reset
  always_ff @(posedge clk_core) begin
    part_rst_n <= {4{core_rst_sync_n}};
  end

  // Control ring
  ecr_control_ring u_control_ring (
    .clk           (clk_ring),
    .rst_n         (ring_rst_sync_n),
    .ring_shift    (ring_shift),
    .ring_apply    (ring_apply),
    .ring_din      (ring_din),
    .ring_dout     (ring_dout),
    .apply_ack     (apply_ack),
    .apply_request (apply_request),
    .apply_data    (apply_data),
    .core_status   (core_status)
  );

  ecr_config_crossing u_config_crossing (
    .clk               (clk_core),
    .rst_n             (core_rst_sync_n),
    .apply_request     (apply_request),
    .apply_data        (apply_data),
    .apply_ack         (apply_ack),
    .capacity          (config_capacity),
    .topk              (config_topk),
    .active            (config_active),
    .bist_start        (bist_request),
    .clear_frame_error (clear_frame_error)
  );

  // Ingress
  ecr_ingress u_ingress (
    .clk               (clk_core),
    .rst_n             (core_rst_sync_n),
    .ing_valid         (ing_valid),
    .ing_ready         (ing_ready),
    .ing_data          (ing_data),
    .ing_last          (ing_last),
    .config_capacity   (config_capacity),
    .config_topk       (config_topk),
    .config_active     (config_active),
    .block_batches     (block_batches),
    .clear_frame_error (clear_frame_error),
    .frame_error       (frame_error),
    .idle              (ingress_idle),
    .sc_valid          (sc_valid),
    .sc_beat           (sc_beat),
    .sc_data           (sc_data),
    .sc_last           (sc_last),
    .st_buf_free       (st_buf_free),
    .snapshot_capacity (snapshot_capacity),
    .snapshot_topk     (snapshot_topk),
    .snapshot_active   (snapshot_active)
  );

  // Batch and memory test control
  ecr_top_ctrl u_top_ctrl (
    .clk               (clk_core),
    .rst_n             (core_rst_sync_n),
    .st_pass1_done     (st_pass1_done),
    .st_bist_done      (st_bist_done),
    .st_bist_fail      (st_bist_fail),
    .snapshot_capacity (snapshot_capacity),
    .snapshot_topk     (snapshot_topk),
    .snapshot_active   (snapshot_active),
    .ingress_idle      (ingress_idle),
    .block_batches     (block_batches),
    .cfg_capacity      (cfg_capacity),
    .cfg_active        (cfg_active),
    .cfg_pass2_start   (cfg_pass2_start),
    .cfg_bist_start    (cfg_bist_start),
    .batch_topk        (batch_topk),
    .output_buffer     (output_buffer),
    .feedback_valid    (fb_valid[0]),
    .combine_write     (combine_write),
    .combine_token     (combine_token),
    .gd_grant          (gd_grant),
    .gd_valid          (gd_valid),
    .gd_expert         (gd_expert),
    .gd_list           (gd_list),
    .gather_write      (gather_write),
    .gather_address    (gather_address),
    .gather_data       (gather_data),
    .cw_pending        (cw_pending),
    .gl_pending        (gl_pending),
    .cw_sent           (cw_sent),
    .cw_sent_buffer    (cw_sent_buffer),
    .gl_sent           (gl_sent),
    .gl_sent_buffer    (gl_sent_buffer),
    .bist_request      (bist_request),
    .top_bist_start    (top_bist_start),
    .top_bist_finish   (top_bist_finish),
    .top_bist_fail     (top_bist_fail),
    .status            (core_status),
    .frame_error       (frame_error)
  );

  // Merge and renormalization
  ecr_merge u_merge (
    .clk              (clk_core),
    .rst_n            (core_rst_sync_n),
    .topk             (batch_topk),
    .test_mode        (test_mode),
    .cd_valid         (cd_valid),
    .cd_token         (cd_token),
    .cd_score         (cd_score),
    .cd_expert        (cd_expert),
    .cd_mask          (cd_mask),
    .fb_valid         (fb_valid),
    .fb_token         (fb_token),
    .fb_keep          (fb_keep),
    .fb_expert        (fb_expert),
    .fb_slot          (fb_slot),
    .slot_token_valid (slot_token_valid),
    .slot_token       (slot_token),
    .slot_valid       (slot_valid),
    .slot_score       (slot_score),
    .slot_expert      (slot_expert)
  );

  ecr_renorm u_renorm (
    .clk              (clk_core),
    .rst_n            (core_rst_sync_n),
    .slot_token_valid (slot_token_valid),
    .slot_token       (slot_token),
    .slot_valid       (slot_valid),
    .slot_score       (slot_score),
    .slot_expert      (slot_expert),
    .write_valid      (combine_write),
    .write_token      (combine_token),
    .write_weights    (combine_weights),
    .write_meta       (combine_meta)
  );

  // Stores
  ecr_combine_store u_combine_store (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .write_valid      (combine_write),
    .write_buffer     (output_buffer),
    .write_token      (combine_token),
    .write_weights    (combine_weights),
    .write_meta       (combine_meta),
    .read_valid       (cw_read_valid),
    .read_buffer      (cw_read_buffer),
    .read_token       (cw_read_token),
    .read_beat        (cw_read_beat),
    .bist_active      (bist_active),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_pattern     (bist_pattern),
    .bist_weight_data (bist_weight_data),
    .bist_meta_data   (bist_meta_data)
  );

  ecr_gather_store u_gather_store (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write_valid   (gather_write),
    .write_buffer  (output_buffer),
    .write_address (gather_address),
    .write_data    (gather_data),
    .read_valid    (gl_read_valid),
    .read_buffer   (gl_read_buffer),
    .read_address  (gl_read_expert),
    .read_row      (gl_read_row),
    .bist_active   (bist_active),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_pattern  (bist_pattern),
    .bist_data     (bist_list_data)
  );

  // Egress streams
  ecr_stream_master #(
    .WIDTH     (102),
    .BEAT_BITS (9)
  ) u_cw_master (
    .clk            (clk_core),
    .rst_n          (core_rst_sync_n),
    .buffer_pending (cw_pending),
    .sent           (cw_sent),
    .sent_buffer    (cw_sent_buffer),
    .read_valid     (cw_read_valid),
    .read_buffer    (cw_read_buffer),
    .read_beat      (cw_read_token),
    .read_data      (cw_read_beat),
    .tvalid         (cw_tvalid_reg),
    .tready         (cw_tready),
    .tdata          (cw_beat),
    .tlast          (cw_tlast)
  );

  ecr_stream_master #(
    .WIDTH     (256),
    .BEAT_BITS (6)
  ) u_gl_master (
    .clk            (clk_core),
    .rst_n          (core_rst_sync_n),
    .buffer_pending (gl_pending),
    .sent           (gl_sent),
    .sent_buffer    (gl_sent_buffer),
    .read_valid     (gl_read_valid),
    .read_buffer    (gl_read_buffer),
    .read_beat      (gl_read_expert),
    .read_data      (gl_read_row),
    .tvalid         (gl_tvalid_reg),
    .tready         (gl_tready),
    .tdata          (gl_tdata),
    .tlast          (gl_tlast)
  );

  // Bits 127 to 102 of a combine beat are zero
  assign cw_tdata = {26'd0, cw_beat};

  // Gate the stream valids with the reset
  assign cw_tvalid = cw_tvalid_reg && core_rst_sync_n;
  assign gl_tvalid = gl_tvalid_reg && core_rst_sync_n;

  // Top memory test
  ecr_top_bist u_top_bist (
    .clk         (clk_core),
    .rst_n       (core_rst_sync_n),
    .start       (top_bist_start),
    .finish      (top_bist_finish),
    .fail        (top_bist_fail),
    .active      (bist_active),
    .enable      (bist_enable),
    .write       (bist_write),
    .address     (bist_address),
    .pattern     (bist_pattern),
    .weight_data (bist_weight_data),
    .meta_data   (bist_meta_data),
    .list_data   (bist_list_data)
  );

  // Activation bus, one stage at each edge
  ecr_bus_stage u_bus_west (
    .clk     (clk_core),
    .bus_in  (act_in),
    .bus_out (part_act_in[0])
  );

  for (genvar part = 1; part < 4; part++) begin : g_bus_link
    assign part_act_in[part] = part_act_out[part-1];
  end

  ecr_bus_stage u_bus_east (
    .clk     (clk_core),
    .bus_in  (part_act_out[3]),
    .bus_out (act_out)
  );

  // Partitions
  ecr_partition u_part0 (
    .core_clk        (core_clk),
    .shift_clk       (shift_clk[0]),
    .rst_n           (part_rst_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .sc_valid        (sc_valid[0]),
    .sc_beat         (sc_beat[0]),
    .sc_data         (sc_data[0]),
    .sc_last         (sc_last[0]),
    .cd_valid        (cd_valid[0]),
    .cd_token        (cd_token[0]),
    .cd_score        (cd_score[0]),
    .cd_expert       (cd_expert[0]),
    .cd_mask         (cd_mask[0]),
    .fb_valid        (fb_valid[0]),
    .fb_token        (fb_token[0]),
    .fb_keep         (fb_keep[0]),
    .fb_expert       (fb_expert[0]),
    .fb_slot         (fb_slot[0]),
    .gd_grant        (gd_grant[0]),
    .gd_valid        (gd_valid[0]),
    .gd_expert       (gd_expert[0]),
    .gd_list         (gd_list[0]),
    .cfg_capacity    (cfg_capacity[0]),
    .cfg_active      (cfg_active[0]),
    .cfg_pass2_start (cfg_pass2_start[0]),
    .cfg_bist_start  (cfg_bist_start[0]),
    .st_buf_free     (st_buf_free[0]),
    .st_pass1_done   (st_pass1_done[0]),
    .st_bist_done    (st_bist_done[0]),
    .st_bist_fail    (st_bist_fail[0]),
    .act_in          (part_act_in[0]),
    .act_out         (part_act_out[0])
  );

  ecr_partition u_part1 (
    .core_clk        (core_clk),
    .shift_clk       (shift_clk[1]),
    .rst_n           (part_rst_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .sc_valid        (sc_valid[1]),
    .sc_beat         (sc_beat[1]),
    .sc_data         (sc_data[1]),
    .sc_last         (sc_last[1]),
    .cd_valid        (cd_valid[1]),
    .cd_token        (cd_token[1]),
    .cd_score        (cd_score[1]),
    .cd_expert       (cd_expert[1]),
    .cd_mask         (cd_mask[1]),
    .fb_valid        (fb_valid[1]),
    .fb_token        (fb_token[1]),
    .fb_keep         (fb_keep[1]),
    .fb_expert       (fb_expert[1]),
    .fb_slot         (fb_slot[1]),
    .gd_grant        (gd_grant[1]),
    .gd_valid        (gd_valid[1]),
    .gd_expert       (gd_expert[1]),
    .gd_list         (gd_list[1]),
    .cfg_capacity    (cfg_capacity[1]),
    .cfg_active      (cfg_active[1]),
    .cfg_pass2_start (cfg_pass2_start[1]),
    .cfg_bist_start  (cfg_bist_start[1]),
    .st_buf_free     (st_buf_free[1]),
    .st_pass1_done   (st_pass1_done[1]),
    .st_bist_done    (st_bist_done[1]),
    .st_bist_fail    (st_bist_fail[1]),
    .act_in          (part_act_in[1]),
    .act_out         (part_act_out[1])
  );

  ecr_partition u_part2 (
    .core_clk        (core_clk),
    .shift_clk       (shift_clk[2]),
    .rst_n           (part_rst_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .sc_valid        (sc_valid[2]),
    .sc_beat         (sc_beat[2]),
    .sc_data         (sc_data[2]),
    .sc_last         (sc_last[2]),
    .cd_valid        (cd_valid[2]),
    .cd_token        (cd_token[2]),
    .cd_score        (cd_score[2]),
    .cd_expert       (cd_expert[2]),
    .cd_mask         (cd_mask[2]),
    .fb_valid        (fb_valid[2]),
    .fb_token        (fb_token[2]),
    .fb_keep         (fb_keep[2]),
    .fb_expert       (fb_expert[2]),
    .fb_slot         (fb_slot[2]),
    .gd_grant        (gd_grant[2]),
    .gd_valid        (gd_valid[2]),
    .gd_expert       (gd_expert[2]),
    .gd_list         (gd_list[2]),
    .cfg_capacity    (cfg_capacity[2]),
    .cfg_active      (cfg_active[2]),
    .cfg_pass2_start (cfg_pass2_start[2]),
    .cfg_bist_start  (cfg_bist_start[2]),
    .st_buf_free     (st_buf_free[2]),
    .st_pass1_done   (st_pass1_done[2]),
    .st_bist_done    (st_bist_done[2]),
    .st_bist_fail    (st_bist_fail[2]),
    .act_in          (part_act_in[2]),
    .act_out         (part_act_out[2])
  );

  ecr_partition u_part3 (
    .core_clk        (core_clk),
    .shift_clk       (shift_clk[3]),
    .rst_n           (part_rst_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .sc_valid        (sc_valid[3]),
    .sc_beat         (sc_beat[3]),
    .sc_data         (sc_data[3]),
    .sc_last         (sc_last[3]),
    .cd_valid        (cd_valid[3]),
    .cd_token        (cd_token[3]),
    .cd_score        (cd_score[3]),
    .cd_expert       (cd_expert[3]),
    .cd_mask         (cd_mask[3]),
    .fb_valid        (fb_valid[3]),
    .fb_token        (fb_token[3]),
    .fb_keep         (fb_keep[3]),
    .fb_expert       (fb_expert[3]),
    .fb_slot         (fb_slot[3]),
    .gd_grant        (gd_grant[3]),
    .gd_valid        (gd_valid[3]),
    .gd_expert       (gd_expert[3]),
    .gd_list         (gd_list[3]),
    .cfg_capacity    (cfg_capacity[3]),
    .cfg_active      (cfg_active[3]),
    .cfg_pass2_start (cfg_pass2_start[3]),
    .cfg_bist_start  (cfg_bist_start[3]),
    .st_buf_free     (st_buf_free[3]),
    .st_pass1_done   (st_pass1_done[3]),
    .st_bist_done    (st_bist_done[3]),
    .st_bist_fail    (st_bist_fail[3]),
    .act_in          (part_act_in[3]),
    .act_out         (part_act_out[3])
  );

  // The top's own chains are stitched after placement
  assign scan_out[39:32] = 8'd0;

endmodule
