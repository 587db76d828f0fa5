// Accumulator bank: read-modify-write with write-back bypass, scan and clear.
module ipm_accum_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        vote_valid,
  input  logic [7:0]  vote_addr,
  input  logic        vote_half,
  input  logic [3:0]  vote_weight,
  input  logic        scan_start,
  output logic        scan_valid,
  output logic [7:0]  scan_addr,
  output logic [31:0] scan_data,
  output logic        scan_done,
  output logic        busy
);

  // CONTROL GATE
  // The sequencer, the stage flags and the issued read are clocked while the bank has a scan or a
  // vote anywhere in its pipeline.
  logic       control_clk;
  logic       bank_active;
  logic       scan_active;
  logic [7:0] scan_count;
  logic       issue_vote;
  logic       issue_scan;
  logic       data_vote;
  logic       data_scan;
  logic       write_valid;
  logic       history_valid;

  assign bank_active = scan_start | scan_active | vote_valid | issue_vote | issue_scan | data_vote | data_scan
                     | write_valid | history_valid;

  ipm_clock_gate control_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(bank_active),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  // SCAN SEQUENCER
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_count <= '0;
    end else if (scan_start) begin
      scan_active <= 1'b1;
      scan_count <= '0;
    end else if (scan_active) begin
      scan_active <= (scan_count != 8'd255);
      scan_count <= scan_count + 8'd1;
    end
  end

  // PORT A
  // A vote's read is dropped when port B writes the same word on this edge; the bypass supplies the
  // word from the write history instead.
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        read_enable;
  logic [7:0]  read_addr;
  logic [31:0] macro_read_data;

  assign read_enable = scan_active | (vote_valid & ~(write_valid & (write_addr == vote_addr)));
  assign read_addr = scan_active ? scan_count : vote_addr;

  ipm_sram_2p_256x32 sram (
    .clk(clk),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(macro_read_data),
    .write_enable(write_valid),
    .write_addr(write_addr),
    .write_data(write_data)
  );

  // READ ISSUED
  logic [7:0] issue_addr;
  logic       issue_half;
  logic [3:0] issue_weight;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_vote <= 1'b0;
      issue_scan <= 1'b0;
    end else begin
      issue_vote <= vote_valid;
      issue_scan <= scan_active;
    end
  end

  always_ff @(posedge control_clk) begin
    issue_addr <= read_addr;
    issue_half <= vote_half;
    issue_weight <= vote_weight;
  end

  // BYPASS COMPARE
  // The three writes still pending for this read are, newest first, the word in the data stage, the
  // write register and the first history entry. The compares are registered with the read data.
  logic [7:0]  data_addr;
  logic [7:0]  history_addr;
  logic [31:0] history_data;
  logic [31:0] history_older_data;
  logic        hit_data;
  logic        hit_write;
  logic        hit_history;

  assign hit_data = (data_vote | data_scan) & (data_addr == issue_addr);
  assign hit_write = write_valid & (write_addr == issue_addr);
  assign hit_history = history_valid & (history_addr == issue_addr);

  // DATA STAGE
  // The word source is registered one-hot, and each half's addend (zero for the other half), a
  // cycle early, so that the loop through write_data is a select, an add and the register. A
  // scanned word selects nothing and adds nothing, which clears it. The selects are copied per
  // byte to hold their fanout at eight, and keep stops synthesis from merging the copies.
  // From here on each stage's data is clocked only behind a valid read or word, because every read
  // of it is qualified by that valid. The macro holds its output between reads, so read_data and
  // scan_data still take every value they took before.
  logic            data_clk;
  logic [31:0]     read_data;
  logic [3:0]      select_newest;
  logic [3:0]      select_middle;
  logic [3:0]      select_oldest;
  logic [3:0]      select_memory;
  logic [1:0][3:0] half_weight;

  ipm_clock_gate data_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(issue_vote | issue_scan),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_vote <= 1'b0;
      data_scan <= 1'b0;
    end else begin
      data_vote <= issue_vote;
      data_scan <= issue_scan;
    end
  end

  always_ff @(posedge data_clk) begin
    read_data <= macro_read_data;
    data_addr <= issue_addr;
    half_weight[0] <= (issue_vote && !issue_half) ? issue_weight : 4'd0;
    half_weight[1] <= (issue_vote && issue_half) ? issue_weight : 4'd0;
  end

  for (genvar i = 0; i < 4; i++) begin : g_select
    (* keep *)
    always_ff @(posedge data_clk) begin
      select_newest[i] <= issue_vote & hit_data;
      select_middle[i] <= issue_vote & ~hit_data & hit_write;
      select_oldest[i] <= issue_vote & ~hit_data & ~hit_write & hit_history;
      select_memory[i] <= issue_vote & ~hit_data & ~hit_write & ~hit_history;
    end
  end

  // SATURATING ADD
  // A count overflows only from 0xFFF0 up, so saturation sets the low four bits and a full upper
  // part takes no carry.
  logic [31:0] current_word;
  logic [31:0] next_word;
  logic [1:0]  saturated;

  for (genvar i = 0; i < 4; i++) begin : g_word_byte
    assign current_word[8*i +: 8] = ({8{select_newest[i]}} & write_data[8*i +: 8])
                                  | ({8{select_middle[i]}} & history_data[8*i +: 8])
                                  | ({8{select_oldest[i]}} & history_older_data[8*i +: 8])
                                  | ({8{select_memory[i]}} & read_data[8*i +: 8]);
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [15:0] count;
    logic [4:0]  low_sum;
    logic        upper_full;

    assign count = current_word[16*h +: 16];
    assign low_sum = {1'b0, count[3:0]} + {1'b0, half_weight[h]};
    assign upper_full = &count[15:4];
    assign saturated[h] = low_sum[4] & upper_full;
    assign next_word[16*h + 4 +: 12] = count[15:4] + {11'd0, low_sum[4] & ~upper_full};
    assign next_word[16*h +: 4] = saturated[h] ? 4'hF : low_sum[3:0];
  end

  // WRITE AND HISTORY
  logic write_clk;
  logic history_clk;
  logic older_clk;

  ipm_clock_gate write_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(data_vote | data_scan),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  ipm_clock_gate history_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(write_valid),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  ipm_clock_gate older_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(history_valid),
    .test_enable(scan_en),
    .gated_clk(older_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      write_valid <= data_vote | data_scan;
      history_valid <= write_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    write_addr <= data_addr;
    write_data <= next_word;
  end

  always_ff @(posedge history_clk) begin
    history_addr <= write_addr;
    history_data <= write_data;
  end

  always_ff @(posedge older_clk) begin
    history_older_data <= history_data;
  end

  // SCAN OUTPUT
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_done <= 1'b0;
    end else begin
      scan_done <= data_scan & (data_addr == 8'd255);
    end
  end

  assign scan_valid = data_scan;
  assign scan_addr = data_addr;
  assign scan_data = read_data;

  // ACTIVITY
  // A vote is in flight from its request to its write; the OR is registered from the stage inputs.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= vote_valid | issue_vote | data_vote;
    end
  end

  // USAGE RULES
  always_ff @(posedge clk) begin
    assert (!(vote_valid && scan_active));
    assert (!(scan_start && (scan_active || busy || vote_valid || data_scan)));
  end

endmodule
