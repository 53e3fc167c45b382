// Expert-choice router reference model

`timescale 1ns/1ps

package ecr_model_pkg;

  localparam int TOKENS = 512;
  localparam int EXPERTS = 64;
  localparam int PARTITIONS = 4;
  localparam int PARTITION_FORWARD = 4;
  localparam int MAX_CAPACITY = 16;
  localparam int MAX_SLOTS = 4;

  typedef logic [15:0] batch_scores_t [TOKENS][EXPERTS];
  typedef logic [127:0] cw_batch_t [TOKENS];
  typedef logic [255:0] gl_batch_t [EXPERTS];

  // Raw register fields, as they stand in ring words 0 to 5
  typedef struct packed {
    logic [4:0]  capacity;
    logic [2:0]  topk;
    logic [63:0] active;
  } ecr_config_t;

  localparam ecr_config_t RESET_CONFIG = '{capacity: 5'd16, topk: 3'd2, active: '1};

  typedef struct {
    int          count;
    int          expert [MAX_SLOTS];
    logic [15:0] score  [MAX_SLOTS];
    logic [15:0] weight [MAX_SLOTS];
  } token_result_t;

  function automatic logic [15:0] clamp_score(logic [15:0] raw);
    logic [7:0] exponent;
    logic [6:0] fraction;
    exponent = raw[14:7];
    fraction = raw[6:0];
    if (raw[15])
      return 16'h0000;
    if (exponent == 8'd0)
      return 16'h0000;
    if (exponent == 8'd255 && fraction == 7'd0)
      return 16'h7F7F;
    if (exponent == 8'd255)
      return 16'h0000;
    return raw;
  endfunction

  function automatic int effective_capacity(ecr_config_t cfg);
    if (cfg.capacity > 5'd16)
      return MAX_CAPACITY;
    return int'(cfg.capacity);
  endfunction

  function automatic int effective_topk(ecr_config_t cfg);
    if (cfg.topk == 3'd0)
      return 1;
    if (cfg.topk > 3'd4)
      return MAX_SLOTS;
    return int'(cfg.topk);
  endfunction

  function automatic int partition_of(int expert);
    return (expert % 32) / 8;
  endfunction

  function automatic int global_expert(int partition, int local_expert);
    return 32 * (local_expert / 8) + 8 * partition + (local_expert % 8);
  endfunction

  // Rank by magnitude, then by lower index
  function automatic bit ranks_before(logic [15:0] score_a, int index_a, logic [15:0] score_b, int index_b);
    if (score_a[14:0] != score_b[14:0])
      return score_a[14:0] > score_b[14:0];
    return index_a < index_b;
  endfunction

  function automatic logic [15:0] weight_from_quotient(longint quotient);
    int lead;
    logic [6:0] fraction;
    logic [7:0] exponent;
    if (quotient == 0)
      return 16'h0000;
    lead = 16;
    while (((quotient >> lead) & 1) == 0)
      lead--;
    if (lead >= 7)
      fraction = 7'((quotient >> (lead - 7)) & 'h7F);
    else
      fraction = 7'((quotient << (7 - lead)) & 'h7F);
    exponent = 8'(111 + lead);
    return {1'b0, exponent, fraction};
  endfunction

  function automatic void renormalize(ref token_result_t result);
    int exponent [MAX_SLOTS];
    longint aligned [MAX_SLOTS];
    longint sum;
    int largest;

    // Split and align to the largest exponent
    largest = 0;
    for (int i = 0; i < result.count; i++) begin
      exponent[i] = int'(result.score[i][14:7]);
      if (exponent[i] > largest)
        largest = exponent[i];
    end
    sum = 0;
    for (int i = 0; i < result.count; i++) begin
      longint significand;
      significand = (exponent[i] == 0) ? 0 : 128 + longint'(result.score[i][6:0]);
      if (largest - exponent[i] > 15)
        aligned[i] = 0;
      else
        aligned[i] = (significand * 256) >> (largest - exponent[i]);
      sum += aligned[i];
    end

    // Share equally when every kept score is zero
    if (sum == 0) begin
      logic [15:0] share;
      case (result.count)
        1: share = 16'h3F80;
        2: share = 16'h3F00;
        3: share = 16'h3EAA;
        default: share = 16'h3E80;
      endcase
      for (int i = 0; i < result.count; i++)
        result.weight[i] = share;
      return;
    end

    for (int i = 0; i < result.count; i++)
      result.weight[i] = weight_from_quotient((aligned[i] * 65536) / sum);
  endfunction

  // Sort by score, then by lower expert
  function automatic void sort_candidates(ref int expert [], ref logic [15:0] score []);
    for (int i = 1; i < expert.size(); i++) begin
      for (int j = i; j > 0 && ranks_before(score[j], expert[j], score[j-1], expert[j-1]); j--) begin
        int held_expert;
        logic [15:0] held_score;
        held_expert = expert[j];
        held_score = score[j];
        expert[j] = expert[j-1];
        score[j] = score[j-1];
        expert[j-1] = held_expert;
        score[j-1] = held_score;
      end
    end
  endfunction

  function automatic void compute_selection(const ref batch_scores_t clamped, input ecr_config_t cfg,
                                            ref bit selected [TOKENS][EXPERTS]);
    int capacity;
    capacity = effective_capacity(cfg);
    for (int t = 0; t < TOKENS; t++)
      for (int e = 0; e < EXPERTS; e++)
        selected[t][e] = 1'b0;

    // Take the best remaining token capacity times
    for (int e = 0; e < EXPERTS; e++) begin
      if (!cfg.active[e])
        continue;
      for (int round = 0; round < capacity; round++) begin
        int best;
        best = -1;
        for (int t = 0; t < TOKENS; t++) begin
          if (selected[t][e])
            continue;
          if (best < 0 || ranks_before(clamped[t][e], t, clamped[best][e], best))
            best = t;
        end
        selected[best][e] = 1'b1;
      end
    end
  endfunction

  function automatic void compute_token(const ref batch_scores_t clamped, const ref bit selected [TOKENS][EXPERTS],
                                        input int token, input int topk, output token_result_t result);
    int forwarded_expert [];
    logic [15:0] forwarded_score [];
    int keep;

    // Forward the best four of each partition
    forwarded_expert = new[0];
    forwarded_score = new[0];
    for (int n = 0; n < PARTITIONS; n++) begin
      int local_expert [];
      logic [15:0] local_score [];
      local_expert = new[0];
      local_score = new[0];
      for (int l = 0; l < 16; l++) begin
        int e;
        e = global_expert(n, l);
        if (selected[token][e]) begin
          local_expert = new[local_expert.size() + 1](local_expert);
          local_score = new[local_score.size() + 1](local_score);
          local_expert[local_expert.size() - 1] = e;
          local_score[local_score.size() - 1] = clamped[token][e];
        end
      end
      sort_candidates(local_expert, local_score);
      for (int i = 0; i < local_expert.size() && i < PARTITION_FORWARD; i++) begin
        forwarded_expert = new[forwarded_expert.size() + 1](forwarded_expert);
        forwarded_score = new[forwarded_score.size() + 1](forwarded_score);
        forwarded_expert[forwarded_expert.size() - 1] = local_expert[i];
        forwarded_score[forwarded_score.size() - 1] = local_score[i];
      end
    end

    // Keep the best k of the forwarded candidates
    sort_candidates(forwarded_expert, forwarded_score);
    keep = (forwarded_expert.size() < topk) ? forwarded_expert.size() : topk;
    result.count = keep;
    for (int i = 0; i < MAX_SLOTS; i++) begin
      result.expert[i] = 0;
      result.score[i] = 16'h0000;
      result.weight[i] = 16'h0000;
    end
    for (int i = 0; i < keep; i++) begin
      result.expert[i] = forwarded_expert[i];
      result.score[i] = forwarded_score[i];
    end
    if (keep > 0)
      renormalize(result);
  endfunction

  function automatic logic [127:0] combine_beat(int token, token_result_t result);
    logic [127:0] beat;
    beat = '0;
    for (int j = 0; j < result.count; j++) begin
      beat[16*j +: 16] = result.weight[j];
      beat[64 + 6*j +: 6] = 6'(result.expert[j]);
      beat[88 + j] = 1'b1;
    end
    beat[92] = (result.count == 0);
    beat[101:93] = 9'(token);
    return beat;
  endfunction

  function automatic logic [15:0] gather_entry(int token, int slot);
    return {1'b1, 2'(slot), 4'b0000, 9'(token)};
  endfunction

  function automatic void run_batch(const ref batch_scores_t raw, input ecr_config_t cfg,
                                    ref cw_batch_t cw, ref gl_batch_t gl);
    batch_scores_t clamped;
    bit selected [TOKENS][EXPERTS];
    int list_length [EXPERTS];
    int topk;

    // Clamp at ingress
    for (int t = 0; t < TOKENS; t++)
      for (int e = 0; e < EXPERTS; e++)
        clamped[t][e] = clamp_score(raw[t][e]);

    compute_selection(clamped, cfg, selected);

    for (int e = 0; e < EXPERTS; e++) begin
      gl[e] = '0;
      list_length[e] = 0;
    end

    // Merge per token and append to the gather lists in token order
    topk = effective_topk(cfg);
    for (int t = 0; t < TOKENS; t++) begin
      token_result_t result;
      compute_token(clamped, selected, t, topk, result);
      cw[t] = combine_beat(t, result);
      for (int j = 0; j < result.count; j++) begin
        int e;
        e = result.expert[j];
        gl[e][16*list_length[e] +: 16] = gather_entry(t, j);
        list_length[e]++;
      end
    end
  endfunction

endpackage
