// Accumulator bank: read-modify-write with write-back bypass, scan and clear.
module ipm_accum_bank (
  input  logic        clk,
  input  logic        rst_n,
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

  // SCAN SEQUENCER
  logic       scan_active;
  logic [7:0] scan_count;

  always_ff @(posedge clk or negedge rst_n) begin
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
  logic        write_valid;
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
  logic       issue_vote;
  logic       issue_scan;
  logic [7:0] issue_addr;
  logic       issue_half;
  logic [3:0] issue_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_vote <= 1'b0;
      issue_scan <= 1'b0;
    end else begin
      issue_vote <= vote_valid;
      issue_scan <= scan_active;
    end
  end

  always_ff @(posedge clk) begin
    issue_addr <= read_addr;
    issue_half <= vote_half;
    issue_weight <= vote_weight;
  end

  // BYPASS COMPARE
  // The three writes still pending for this read are, newest first, the word in the data stage, the
  // write register and the first history entry. The compares are registered with the read data.
  logic        data_vote;
  logic        data_scan;
  logic [7:0]  data_addr;
  logic        history_valid;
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
  logic        data_half;
  logic [3:0]  data_weight;
  logic [31:0] read_data;
  logic        select_newest;
  logic        select_middle;
  logic        select_oldest;
  logic        select_memory;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_vote <= 1'b0;
      data_scan <= 1'b0;
    end else begin
      data_vote <= issue_vote;
      data_scan <= issue_scan;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
    data_addr <= issue_addr;
    data_half <= issue_half;
    data_weight <= issue_weight;
    select_newest <= hit_data;
    select_middle <= ~hit_data & hit_write;
    select_oldest <= ~hit_data & ~hit_write & hit_history;
    select_memory <= ~hit_data & ~hit_write & ~hit_history;
  end

  // SATURATING ADD
  logic [31:0] current_word;
  logic [15:0] current_count;
  logic [16:0] count_sum;
  logic [15:0] next_count;
  logic [31:0] next_word;

  assign current_word = ({32{select_newest}} & write_data)
                      | ({32{select_middle}} & history_data)
                      | ({32{select_oldest}} & history_older_data)
                      | ({32{select_memory}} & read_data);
  assign current_count = data_half ? current_word[31:16] : current_word[15:0];
  assign count_sum = {1'b0, current_count} + {13'b0, data_weight};
  assign next_count = count_sum[16] ? 16'hFFFF : count_sum[15:0];
  assign next_word = data_half ? {next_count, current_word[15:0]} : {current_word[31:16], next_count};

  // WRITE AND HISTORY
  // A scanned word is cleared by writing zero two edges after its read.
  logic write_vote;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_vote <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      write_valid <= data_vote | data_scan;
      write_vote <= data_vote;
      history_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= data_addr;
    history_addr <= write_addr;
    history_data <= write_data;
    history_older_data <= history_data;
    if (data_scan) begin
      write_data <= '0;
    end else begin
      write_data <= next_word;
    end
  end

  // SCAN OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_done <= 1'b0;
    end else begin
      scan_done <= data_scan & (data_addr == 8'd255);
    end
  end

  assign scan_valid = data_scan;
  assign scan_addr = data_addr;
  assign scan_data = read_data;

  assign busy = issue_vote | data_vote | write_vote;

  // USAGE RULES
  always_ff @(posedge clk) begin
    assert (!(vote_valid && scan_active));
    assert (!(scan_start && (scan_active || busy || vote_valid || data_scan)));
  end

endmodule
