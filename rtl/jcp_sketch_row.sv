// One count-min sketch row. The hashed word address is registered in stage 2 and
// the macro reads at the next edge. The stage-3 logic increments the selected
// counter and writes the whole word back one edge later, taking the word from the
// bypass register when it was written at the read edge. A flop vector marks the
// words written since reset or the last epoch wrap.
module jcp_sketch_row (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid1,
  input  logic        valid2,
  input  logic        valid3,
  input  logic [8:0]  hash,
  input  logic [3:0]  epoch,
  input  logic        epoch_wrap,
  output logic [14:0] count
);

  logic        clk_stage2;
  logic        clk_stage3;
  logic        clk_stage4;

  logic [6:0]  word2;
  logic [1:0]  select2;
  logic [6:0]  word3;
  logic [1:0]  select3;
  logic        bypass3;
  logic        known3;
  logic        same_word;

  logic [127:0] word_valid;
  logic [63:0]  read_word;
  logic [63:0]  bypass_word;
  logic [63:0]  old_word;
  logic [63:0]  write_word;
  logic         live;

  logic [14:0] old_count [4];
  logic [14:0] bumped_count [4];
  logic [14:0] new_count [4];

  // stage 2: read address
  jcp_clock_gate u_gate_stage2 (
    .clk(clk),
    .enable(valid1),
    .test_en(scan_en),
    .clk_gated(clk_stage2)
  );

  always_ff @(posedge clk_stage2) begin
    word2 <= hash[8:2];
    select2 <= hash[1:0];
  end

  // macro
  jcp_sketch_ram u_ram (
    .clk(clk),
    .rd_en(valid2),
    .rd_addr(word2),
    .rd_data(read_word),
    .wr_en(valid3),
    .wr_addr(word3),
    .wr_data(write_word)
  );

  // stage 3: bypass select and valid bit
  // Both are decided a cycle early from registered addresses, so the loop from
  // the macro output to its write data holds no compare.
  assign same_word = valid3 && (word3 == word2);

  jcp_clock_gate u_gate_stage3 (
    .clk(clk),
    .enable(valid2),
    .test_en(scan_en),
    .clk_gated(clk_stage3)
  );

  always_ff @(posedge clk_stage3) begin
    word3 <= word2;
    select3 <= select2;
    bypass3 <= same_word;
    known3 <= !epoch_wrap && (word_valid[word2] || same_word);
  end

  // written words since the last wrap
  // The wrap clear wins over the bit set by a write on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n || epoch_wrap) begin
      word_valid <= '0;
    end else if (valid3) begin
      word_valid[word3] <= 1'b1;
    end
  end

  // bypass, tag check, increment
  assign old_word = bypass3 ? bypass_word : read_word;
  assign live = known3 && (old_word[63:60] == epoch);

  // Every counter gets its own incrementer, so no select sits in front of the adder.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      old_count[c] = old_word[15*c +: 15];
      if (&old_count[c]) begin
        bumped_count[c] = old_count[c];
      end else begin
        bumped_count[c] = old_count[c] + 15'd1;
      end
    end
  end

  // merge
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (select3 == 2'(c)) begin
        new_count[c] = live ? bumped_count[c] : 15'd1;
      end else begin
        new_count[c] = live ? old_count[c] : 15'd0;
      end
    end
  end

  assign write_word = {epoch, new_count[3], new_count[2], new_count[1], new_count[0]};

  // stage 4: bypass word and count
  jcp_clock_gate u_gate_stage4 (
    .clk(clk),
    .enable(valid3),
    .test_en(scan_en),
    .clk_gated(clk_stage4)
  );

  always_ff @(posedge clk_stage4) begin
    bypass_word <= write_word;
    count <= new_count[select3];
  end

endmodule
