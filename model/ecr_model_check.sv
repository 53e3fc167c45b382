// Reference model directed cases

module ecr_model_check;
  import ecr_model_pkg::*;

  batch_scores_t scores;
  cw_batch_t cw;
  gl_batch_t gl;
  ecr_config_t cfg;
  bit token_named [TOKENS];
  bit expert_named [EXPERTS];
  bit strict;
  bit ran;
  int errors;

  function automatic string describe_combine(logic [127:0] beat);
    string text;
    text = $sformatf("token %0d residual %0b", beat[101:93], beat[92]);
    for (int j = 0; j < MAX_SLOTS; j++)
      text = {text, $sformatf(" [v%0b e%0d w%04h]", beat[88+j], beat[64+6*j +: 6], beat[16*j +: 16])};
    if (beat[127:102] != 0)
      text = {text, " upper bits set"};
    return text;
  endfunction

  function automatic string describe_list(logic [255:0] beat);
    string text;
    text = "";
    for (int i = 0; i < 16; i++)
      if (beat[16*i +: 16] != 0)
        text = {text, $sformatf(" %04h", beat[16*i +: 16])};
    return (text == "") ? " empty" : text;
  endfunction

  function automatic void split_words(string line, ref string words [$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte character;
      character = line[i];
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word != "")
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word != "")
      words.push_back(word);
  endfunction

  // Read 16 hex digits in two halves, since atohex stops at 32 bits
  function automatic logic [63:0] parse_mask(string text);
    string upper;
    string lower;
    upper = text.substr(0, text.len() - 9);
    lower = text.substr(text.len() - 8, text.len() - 1);
    return {32'(upper.atohex()), 32'(lower.atohex())};
  endfunction

  initial begin
    string path;
    string line;
    string keyword;
    int file;
    int token;
    int expert;
    int count;
    logic [15:0] value;

    errors = 0;
    strict = 0;
    ran = 0;
    cfg = RESET_CONFIG;
    for (int t = 0; t < TOKENS; t++)
      token_named[t] = 0;
    for (int e = 0; e < EXPERTS; e++)
      expert_named[e] = 0;

    if (!$value$plusargs("case=%s", path)) begin
      $display("MODEL FAIL no +case given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MODEL FAIL cannot open %s", path);
      $finish;
    end

    // Read the configuration and scores, then check the expectations
    while ($fgets(line, file) > 0) begin
      string words [$];
      split_words(line, words);
      if (words.size() == 0 || words[0].substr(0, 0) == "#")
        continue;
      keyword = words[0];
      if (keyword == "capacity" && words.size() == 2) begin
        cfg.capacity = 5'(words[1].atoi());
      end else if (keyword == "topk" && words.size() == 2) begin
        cfg.topk = 3'(words[1].atoi());
      end else if (keyword == "active" && words.size() == 2) begin
        cfg.active = parse_mask(words[1]);
      end else if (keyword == "fill" && words.size() == 2) begin
        value = 16'(words[1].atohex());
        for (int t = 0; t < TOKENS; t++)
          for (int e = 0; e < EXPERTS; e++)
            scores[t][e] = value;
      end else if (keyword == "score" && words.size() == 4) begin
        scores[words[1].atoi()][words[2].atoi()] = 16'(words[3].atohex());
      end else if (keyword == "run" && words.size() == 1) begin
        run_batch(scores, cfg, cw, gl);
        ran = 1;
        $display("model: %s computed (capacity %0d, k %0d)", path, cfg.capacity, cfg.topk);
      end else if (keyword == "weights" && words.size() >= 3 && words.size() == 3 + 2 * words[2].atoi()) begin
        logic [127:0] expected;
        token = words[1].atoi();
        count = words[2].atoi();
        expected = '0;
        for (int j = 0; j < count; j++) begin
          expected[64 + 6*j +: 6] = 6'(words[3 + 2*j].atoi());
          expected[16*j +: 16] = 16'(words[4 + 2*j].atohex());
          expected[88 + j] = 1'b1;
        end
        expected[92] = (count == 0);
        expected[101:93] = 9'(token);
        token_named[token] = 1;
        if (cw[token] !== expected) begin
          $display("ERROR token %0d: expected %s", token, describe_combine(expected));
          $display("ERROR token %0d: model    %s", token, describe_combine(cw[token]));
          errors++;
        end
      end else if (keyword == "list" && words.size() >= 3 && words.size() == 3 + 2 * words[2].atoi()) begin
        logic [255:0] expected;
        expert = words[1].atoi();
        count = words[2].atoi();
        expected = '0;
        for (int i = 0; i < count; i++)
          expected[16*i +: 16] = gather_entry(words[3 + 2*i].atoi(), words[4 + 2*i].atoi());
        expert_named[expert] = 1;
        if (gl[expert] !== expected) begin
          $display("ERROR expert %0d: expected%s", expert, describe_list(expected));
          $display("ERROR expert %0d: model   %s", expert, describe_list(gl[expert]));
          errors++;
        end
      end else if (keyword == "strict" && words.size() == 1) begin
        strict = 1;
      end else begin
        $display("ERROR unreadable line: %s", line);
        errors++;
      end
    end
    $fclose(file);

    if (!ran) begin
      $display("ERROR no run line");
      errors++;
    end

    // Require residual tokens and empty lists elsewhere
    if (strict) begin
      for (int t = 0; t < TOKENS; t++)
        if (!token_named[t] && cw[t] !== {26'd0, 9'(t), 1'b1, 92'd0}) begin
          $display("ERROR token %0d should be residual: model %s", t, describe_combine(cw[t]));
          errors++;
        end
      for (int e = 0; e < EXPERTS; e++)
        if (!expert_named[e] && gl[e] !== '0) begin
          $display("ERROR expert %0d should have an empty list: model%s", e, describe_list(gl[e]));
          errors++;
        end
    end

    if (errors == 0)
      $display("MODEL PASS %s", path);
    else
      $display("MODEL FAIL %s: %0d mismatches", path, errors);
    $finish;
  end

endmodule
