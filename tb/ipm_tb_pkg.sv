`timescale 1ns/1ps

package ipm_tb_pkg;

  // SIZES
  localparam int MAX_FRAMES = 64;
  localparam int MAX_BEATS = 1 << 18;
  localparam int MAX_VIEW_BYTES = 1 << 20;
  localparam int CASE_WORDS = 1024;
  localparam int CONFIG_WORDS = 32;
  localparam int RESULT_WORDS = 24;
  localparam int CONFIG_REGISTERS = 21;
  localparam int MAX_BUFFERS = 16;
  localparam int FRAME_ROWS = 1080;
  localparam int HEADER_WORDS = 16;
  localparam int RECORD_WORDS = 6;
  localparam logic [31:0] NO_BEAT = 32'hFFFF_FFFF;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_HOLDOFF_COUNT = 12'h010;
  localparam logic [11:0] ADDR_SKIP_COUNT = 12'h014;
  localparam logic [11:0] ADDR_CONFIG = 12'h020;
  localparam logic [11:0] ADDR_RESULTS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4950_4D01;

  localparam logic [31:0] CTRL_COMMIT = 32'h1;
  localparam logic [31:0] CTRL_IRQ_ENABLE = 32'h2;
  localparam logic [31:0] STATUS_FRAME_DONE = 32'h01;
  localparam logic [31:0] STATUS_MEASURED = 32'h02;
  localparam logic [31:0] STATUS_LEFT_FOUND = 32'h04;
  localparam logic [31:0] STATUS_RIGHT_FOUND = 32'h08;
  localparam logic [31:0] STATUS_AXI_ERROR = 32'h10;
  localparam logic [31:0] STATUS_CORE_IN_RESET = 32'h20;

  // Word index of a field's register within config.mem (address 0x020 + 4 * index).
  localparam int REG_CAM_CENTER = 0;
  localparam int REG_REGION = 3;
  localparam int REG_LINE_PERIOD = 4;
  localparam int REG_FRAME_LINES = 5;
  localparam int REG_BANDS = 6;
  localparam int REG_RHO = 7;
  localparam int REG_PEAK = 8;
  localparam int REG_WINDOW = 9;
  localparam int REG_GROUND_X = 12;
  localparam int REG_GROUND_X0 = 13;
  localparam int REG_GROUND_Z = 14;
  localparam int REG_GROUND_ZFAR = 15;
  localparam int REG_GROUND_H = 16;
  localparam int REG_VIEW_SIZE = 17;
  localparam int REG_LUMA_BASE = 18;
  localparam int REG_LUMA_STRIDE = 19;
  localparam int REG_BORDER = 20;

  localparam logic [31:0] CONFIG_MASK [CONFIG_REGISTERS] = '{
    32'h07FF_07FF, 32'h0000_0FFF, 32'h0003_FFFF, 32'h07FF_07FF, 32'h0000_FFFF, 32'h07FF_07FF,
    32'h3F3F_07FF, 32'h03FF_3FF7, 32'h7FFF_FFFF, 32'h07FF_07FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
    32'h0000_FFFF, 32'h0003_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h01FF_03FF,
    32'hFFFF_FFE0, 32'h0000_FFE0, 32'h0000_00FF
  };

  localparam logic [31:0] CONFIG_RESET [CONFIG_REGISTERS] = '{
    32'h021C_03C0, 32'h0000_03E8, 32'h0000_4189, 32'h03E8_021C, 32'h0000_0FA0, 32'h0439_0465,
    32'h2808_03C0, 32'h03E0_3E04, 32'h0800_0010, 32'h01F4_03E8, 32'h1000_4000, 32'h1000_4000,
    32'h0000_0029, 32'h0003_D700, 32'h0000_00CD, 32'h0000_F000, 32'h0000_0A00, 32'h0100_0200,
    32'h0000_0000, 32'h0000_0800, 32'h0000_0000
  };

  // CASE DATA
  string case_directory = "";
  logic [31:0] case_words [CASE_WORDS];
  int extra_idle [MAX_BEATS];
  logic [31:0] config_words [MAX_FRAMES * CONFIG_WORDS];
  logic [31:0] result_words [MAX_FRAMES * RESULT_WORDS];
  logic [7:0] view_bytes [MAX_VIEW_BYTES];
  logic [55:0] beat_words [MAX_BEATS];
  int frame_total = 0;
  int view_width = 0;
  int view_height = 0;
  int beat_total = 0;

  // VIEWS OF THE LISTED FRAMES
  int frame_view_width [MAX_FRAMES];
  int frame_view_height [MAX_FRAMES];
  int frame_view_start [MAX_FRAMES];      // index of the frame's first pixel in view_bytes

  // EXPECTED OUTCOME PER FRAME
  typedef enum int {EXPECTED, DONE, LOST, OPTIONAL} outcome_t;
  outcome_t result_outcome [MAX_FRAMES];
  outcome_t view_outcome [MAX_FRAMES];

  // LUMA BUFFERS
  int buffer_total = 0;
  logic [31:0] buffer_base [MAX_BUFFERS];
  logic [31:0] buffer_stride [MAX_BUFFERS];
  int buffer_tag [MAX_BUFFERS];

  // FAILURES
  int failures = 0;
  localparam int FAILURE_PRINT_LIMIT = 25;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_PRINT_LIMIT)
      $display("BENCH FAIL at %0.2f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("bench %0.2f ns: %s", $realtime, message);
  endfunction

  // CASE FILES
  function automatic string case_file(string name);
    return {case_directory, "/", name};
  endfunction

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  function automatic logic [31:0] frame_config(int frame, int index);
    return config_words[frame * CONFIG_WORDS + index];
  endfunction

  function automatic logic [31:0] frame_result(int frame, int index);
    return result_words[frame * RESULT_WORDS + index];
  endfunction

  // Frame record of case.mem: first beat, commit beat, tag beat, STATUS bits, warp error, beat count.
  function automatic logic [31:0] frame_record(int frame, int index);
    return case_words[HEADER_WORDS + frame * RECORD_WORDS + index];
  endfunction

  // Luma content of the frame memory, as the reference model writes it.
  function automatic logic [7:0] luma(logic [31:0] address, int tag);
    logic [31:0] row_term;
    logic [31:0] column_term;
    logic [31:0] tag_term;
    row_term = (address >> 8) * 32'd13;
    column_term = (address >> 3) * 32'd7;
    tag_term = tag * 37;
    return address[7:0] ^ row_term[7:0] ^ column_term[7:0] ^ tag_term[7:0];
  endfunction

  // BUFFER TAGS
  function automatic void set_buffer_tag(logic [31:0] base, logic [31:0] stride, int tag);
    for (int i = 0; i < buffer_total; i++) begin
      if (buffer_base[i] == base) begin
        buffer_stride[i] = stride;
        buffer_tag[i] = tag;
        return;
      end
    end
    for (int i = 0; i < buffer_total; i++) begin
      if (base < buffer_base[i] + FRAME_ROWS * buffer_stride[i] && buffer_base[i] < base + FRAME_ROWS * stride) begin
        fail($sformatf("luma buffers at 0x%08h and 0x%08h overlap", buffer_base[i], base));
        return;
      end
    end
    if (buffer_total == MAX_BUFFERS) begin
      fail("more luma buffers than the bench keeps");
      return;
    end
    buffer_base[buffer_total] = base;
    buffer_stride[buffer_total] = stride;
    buffer_tag[buffer_total] = tag;
    buffer_total++;
  endfunction

  function automatic int find_buffer(logic [31:0] address);
    for (int i = 0; i < buffer_total; i++) begin
      if (address >= buffer_base[i] && address - buffer_base[i] < FRAME_ROWS * buffer_stride[i])
        return i;
    end
    return -1;
  endfunction

endpackage
