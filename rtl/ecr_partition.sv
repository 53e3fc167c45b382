// Router partition

module ecr_partition #(
  parameter int TOPK_UNITS = 16
) (
  input  logic         core_clk,
  input  logic         shift_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         sc_valid,
  input  logic         sc_beat,
  input  logic [127:0] sc_data,
  input  logic         sc_last,
  output logic         cd_valid,
  output logic [8:0]   cd_token,
  output logic [59:0]  cd_score,
  output logic [15:0]  cd_expert,
  output logic [3:0]   cd_mask,
  input  logic         fb_valid,
  input  logic [8:0]   fb_token,
  input  logic [3:0]   fb_keep,
  input  logic [15:0]  fb_expert,
  input  logic [7:0]   fb_slot,
  input  logic         gd_grant,
  output logic         gd_valid,
  output logic [3:0]   gd_expert,
  output logic [255:0] gd_list,
  input  logic [4:0]   cfg_capacity,
  input  logic [15:0]  cfg_active,
  input  logic         cfg_pass2_start,
  input  logic         cfg_bist_start,
  output logic         st_buf_free,
  output logic         st_pass1_done,
  output logic         st_bist_done,
  output logic         st_bist_fail,
  input  logic [520:0] act_in,
  output logic [520:0] act_out
);

  localparam int ROUNDS     = (16 + TOPK_UNITS - 1) / TOPK_UNITS;
  localparam int LIVE_FIRST = (ROUNDS - 1) * TOPK_UNITS;

  logic                  clk;
  logic                  write_valid;
  logic                  write_buffer;
  logic                  write_lane;
  logic [8:0]            write_token;
  logic [127:0]          write_data;
  logic                  pass1_read;
  logic                  pass1_buffer;
  logic [8:0]            pass1_token;
  logic                  pass1_round;
  logic                  topk_clear;
  logic                  list_store;
  logic                  pass2_start;
  logic [4:0]            pass2_capacity;
  logic [15:0]           pass2_active;
  logic                  thresholds_taken;
  logic                  pass2_read;
  logic                  pass2_buffer;
  logic [8:0]            pass2_token;
  logic                  bist_start;
  logic                  bist_active;
  logic                  bist_enable;
  logic                  bist_write;
  logic [7:0]            bist_address;
  logic [127:0]          bist_data;
  logic [8*128-1:0]      bist_read_data;
  logic                  pass1_valid;
  logic [8:0]            pass1_row_token;
  logic [16*15-1:0]      pass1_row;
  logic                  pass2_valid;
  logic [8:0]            pass2_row_token;
  logic [16*15-1:0]      pass2_row;
  logic [TOPK_UNITS*16*15-1:0] unit_list_score;
  logic [TOPK_UNITS*16*9-1:0]  unit_list_token;
  logic [16*16*15-1:0]   list_score;
  logic [16*16*9-1:0]    list_token;
  logic                  mark_valid;
  logic [8:0]            mark_token;
  logic [16*15-1:0]      mark_score;
  logic [15:0]           mark_selected;

  // Select the root clock
  ecr_clock_mux u_clock_mux (
    .clk0    (core_clk),
    .clk1    (shift_clk),
    .select  (test_mode & scan_en),
    .clk_out (clk)
  );

  // Tie off the scan outputs
  // The chains are stitched after placement, so nothing drives them here.
  assign scan_out = 8'd0;

  ecr_partition_ctrl #(
    .ROUNDS (ROUNDS)
  ) u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .sc_valid         (sc_valid),
    .sc_beat          (sc_beat),
    .sc_data          (sc_data),
    .sc_last          (sc_last),
    .cfg_capacity     (cfg_capacity),
    .cfg_active       (cfg_active),
    .cfg_pass2_start  (cfg_pass2_start),
    .cfg_bist_start   (cfg_bist_start),
    .st_buf_free      (st_buf_free),
    .st_pass1_done    (st_pass1_done),
    .write_valid      (write_valid),
    .write_buffer     (write_buffer),
    .write_lane       (write_lane),
    .write_token      (write_token),
    .write_data       (write_data),
    .pass1_read       (pass1_read),
    .pass1_buffer     (pass1_buffer),
    .pass1_token      (pass1_token),
    .pass1_round      (pass1_round),
    .topk_clear       (topk_clear),
    .list_store       (list_store),
    .pass2_start      (pass2_start),
    .pass2_capacity   (pass2_capacity),
    .pass2_active     (pass2_active),
    .thresholds_taken (thresholds_taken),
    .pass2_read       (pass2_read),
    .pass2_buffer     (pass2_buffer),
    .pass2_token      (pass2_token),
    .bist_start       (bist_start)
  );

  ecr_score_bank u_score_bank (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_buffer    (write_buffer),
    .write_lane      (write_lane),
    .write_token     (write_token),
    .write_data      (write_data),
    .pass1_read      (pass1_read),
    .pass1_buffer    (pass1_buffer),
    .pass1_token     (pass1_token),
    .pass2_read      (pass2_read),
    .pass2_buffer    (pass2_buffer),
    .pass2_token     (pass2_token),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .pass1_valid     (pass1_valid),
    .pass1_row_token (pass1_row_token),
    .pass1_row       (pass1_row),
    .pass2_valid     (pass2_valid),
    .pass2_row_token (pass2_row_token),
    .pass2_row       (pass2_row),
    .bist_read_data  (bist_read_data)
  );

  ecr_bank_bist u_bank_bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (bist_start),
    .read_data   (bist_read_data),
    .active      (bist_active),
    .ram_enable  (bist_enable),
    .ram_write   (bist_write),
    .ram_address (bist_address),
    .ram_data    (bist_data),
    .done        (st_bist_done),
    .fail        (st_bist_fail)
  );

  // Share the top-k units over the rounds of pass 1
  // With fewer than 16 units, round 0 serves experts 0 to TOPK_UNITS-1 and
  // round 1 the rest. Round 0 lists are copied out before round 1 clears the
  // units, because the thresholds can only be taken once pass 2 starts.
  for (genvar u = 0; u < TOPK_UNITS; u++) begin : g_topk
    logic        unit_valid;
    logic [14:0] unit_score;

    if (ROUNDS == 1) begin : g_single
      assign unit_valid = pass1_valid;
      assign unit_score = pass1_row[15*u +: 15];
    end else if (TOPK_UNITS + u < 16) begin : g_shared
      assign unit_valid = pass1_valid;
      assign unit_score = pass1_round ? pass1_row[15*(TOPK_UNITS + u) +: 15] : pass1_row[15*u +: 15];
    end else begin : g_first_only
      assign unit_valid = pass1_valid && !pass1_round;
      assign unit_score = pass1_row[15*u +: 15];
    end

    ecr_topk_unit u_topk_unit (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .clear       (topk_clear),
      .in_valid    (unit_valid),
      .in_score    (unit_score),
      .in_token    (pass1_row_token),
      .entry_score (unit_list_score[16*15*u +: 16*15]),
      .entry_token (unit_list_token[16*9*u +: 16*9])
    );
  end

  // Collect the lists of every expert
  for (genvar e = 0; e < 16; e++) begin : g_list
    if (e >= LIVE_FIRST) begin : g_live
      assign list_score[16*15*e +: 16*15] = unit_list_score[16*15*(e - LIVE_FIRST) +: 16*15];
      assign list_token[16*9*e +: 16*9]   = unit_list_token[16*9*(e - LIVE_FIRST) +: 16*9];
    end else begin : g_stored
      logic [16*15-1:0] stored_score;
      logic [16*9-1:0]  stored_token;

      always_ff @(posedge clk) begin
        if (list_store) begin
          stored_score <= unit_list_score[16*15*e +: 16*15];
          stored_token <= unit_list_token[16*9*e +: 16*9];
        end
      end

      assign list_score[16*15*e +: 16*15] = stored_score;
      assign list_token[16*9*e +: 16*9]   = stored_token;
    end
  end

  ecr_threshold_mark u_threshold_mark (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (pass2_start),
    .capacity         (pass2_capacity),
    .active           (pass2_active),
    .list_score       (list_score),
    .list_token       (list_token),
    .thresholds_taken (thresholds_taken),
    .row_valid        (pass2_valid),
    .row_token        (pass2_row_token),
    .row_score        (pass2_row),
    .mark_valid       (mark_valid),
    .mark_token       (mark_token),
    .mark_score       (mark_score),
    .mark_selected    (mark_selected)
  );

  ecr_best_four u_best_four (
    .clk           (clk),
    .rst_n         (rst_n),
    .mark_valid    (mark_valid),
    .mark_token    (mark_token),
    .mark_score    (mark_score),
    .mark_selected (mark_selected),
    .cd_valid      (cd_valid),
    .cd_token      (cd_token),
    .cd_score      (cd_score),
    .cd_expert     (cd_expert),
    .cd_mask       (cd_mask)
  );

  ecr_gather_staging u_gather_staging (
    .clk       (clk),
    .rst_n     (rst_n),
    .fb_valid  (fb_valid),
    .fb_token  (fb_token),
    .fb_keep   (fb_keep),
    .fb_expert (fb_expert),
    .fb_slot   (fb_slot),
    .gd_grant  (gd_grant),
    .gd_valid  (gd_valid),
    .gd_expert (gd_expert),
    .gd_list   (gd_list)
  );

  ecr_bus_stage #(
    .WIDTH (521)
  ) u_bus_stage (
    .clk     (clk),
    .bus_in  (act_in),
    .bus_out (act_out)
  );

endmodule
