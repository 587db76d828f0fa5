`timescale 1ns/1ps

module ipm_tb_view_sink
  import ipm_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] view_tdata,
  input  logic view_tvalid,
  input  logic view_tuser,
  input  logic view_tlast,
  output logic view_tready
);

  localparam int MISMATCH_PRINT_LIMIT = 4;

  // SETTINGS FROM THE TESTBENCH
  int ready_pattern = 0;     // 0 always ready, 1 random three in four, 2 long stalls, 3 both in turn
  bit after_case = 0;        // the line counter has opened frames past the case's last one
  bit capture_next = 0;      // keep the next view that no frame of the case expects
  int capture_width = 0;     // size of a kept view, the case's while 0
  int capture_height = 0;
  int kept_tlast_errors = 0; // misplaced view_tlast in a kept view of a set size, which the testbench judges

  // PROGRESS
  int cycle = 0;
  int current_frame = -1;
  int pixel_index = 0;
  int search_from = 0;
  int views_done = 0;
  int views_aborted = 0;
  int mismatches_in_view = 0;
  int first_pixel_cycle [MAX_FRAMES];
  int last_pixel_cycle [MAX_FRAMES];
  bit capturing = 0;
  int captures_done = 0;
  logic [7:0] captured [MAX_VIEW_BYTES];
  int view_starts = 0;
  int view_pixels = 0;       // pixels of the view in progress or the last one
  int view_columns = 0;      // pixels up to that view's first view_tlast

  // HANDSHAKE STATE
  bit stalled = 0;
  logic [9:0] stalled_word = '0;
  bit rst_n_before = 0;
  int pattern_state = 7;
  int stall_phase = 0;

  initial begin
    view_tready = 1'b0;
    for (int i = 0; i < MAX_FRAMES; i++) begin
      first_pixel_cycle[i] = -1;
      last_pixel_cycle[i] = -1;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic logic next_ready();
    int mode;
    mode = ready_pattern;
    if (mode == 3)
      mode = ((cycle / 2000) % 2 == 0) ? 1 : 2;
    case (mode)
      1: begin
        pattern_state = (pattern_state * 1103515245 + 12345) & 32'h7FFF_FFFF;
        return ((pattern_state >> 16) & 3) != 0;
      end
      2: begin
        stall_phase = (stall_phase + 1) % 230;
        return stall_phase < 190;
      end
      default: return 1'b1;
    endcase
  endfunction

  // The view in progress is abandoned by a core reset.
  function automatic void abandon();
    if (current_frame >= 0) begin
      view_outcome[current_frame] = LOST;
      views_aborted++;
      note($sformatf("view of frame %0d abandoned after %0d pixels", current_frame, pixel_index));
    end
    current_frame = -1;
    capturing = 0;
    pixel_index = 0;
    stalled = 0;
  endfunction

  function automatic int next_expected_frame();
    for (int f = search_from; f < frame_total; f++)
      if (view_outcome[f] == EXPECTED || view_outcome[f] == OPTIONAL)
        return f;
    return -1;
  endfunction

  // Size of the view in progress: a listed frame's own, or the kept size for a kept view
  function automatic int columns();
    if (current_frame >= 0)
      return frame_view_width[current_frame];
    return (capture_width > 0) ? capture_width : view_width;
  endfunction

  function automatic int pixels();
    if (current_frame >= 0)
      return frame_view_width[current_frame] * frame_view_height[current_frame];
    return (capture_width > 0) ? capture_width * capture_height : view_width * view_height;
  endfunction

  // PIXEL CHECK
  function automatic void take_pixel();
    int u;
    logic [7:0] expected;

    // SIZE MEASURE
    if (view_tuser) begin
      view_starts++;
      view_pixels = 0;
      view_columns = 0;
    end
    view_pixels++;
    if (view_tlast === 1'b1 && view_columns == 0)
      view_columns = view_pixels;

    if (view_tuser) begin
      if (current_frame >= 0 || capturing)
        fail($sformatf("view of frame %0d restarted after %0d of %0d pixels", current_frame, pixel_index,
                       pixels()));
      current_frame = next_expected_frame();
      capturing = 0;
      pixel_index = 0;
      mismatches_in_view = 0;
      if (current_frame < 0) begin
        if (!after_case)
          fail("a view starts when no view is expected");
        if (!capture_next)
          return;
        capture_next = 0;
        capturing = 1;
        kept_tlast_errors = 0;
      end else begin
        first_pixel_cycle[current_frame] = cycle + 1;
      end
    end else if (current_frame < 0 && !capturing) begin
      if (!after_case)
        fail("view pixel without view_tuser at the start of a view");
      return;
    end

    u = pixel_index % columns();
    if (capturing) begin
      if (view_tlast !== (u == columns() - 1)) begin
        if (capture_width > 0)
          kept_tlast_errors++;
        else
          fail($sformatf("view_tlast is %b at pixel (%0d, %0d) of the kept view", view_tlast, u,
                         pixel_index / columns()));
      end
      captured[pixel_index] = view_tdata;
      pixel_index++;
      if (pixel_index == pixels()) begin
        capturing = 0;
        captures_done++;
        pixel_index = 0;
      end
      return;
    end
    expected = view_bytes[frame_view_start[current_frame] + pixel_index];
    if (view_tdata !== expected) begin
      if (mismatches_in_view < MISMATCH_PRINT_LIMIT)
        fail($sformatf("view of frame %0d pixel (%0d, %0d) is %0d, expected %0d", current_frame, u,
                       pixel_index / columns(), view_tdata, expected));
      else
        failures++;
      mismatches_in_view++;
    end
    if (view_tlast !== (u == columns() - 1))
      fail($sformatf("view_tlast is %b at pixel (%0d, %0d) of frame %0d", view_tlast, u,
                     pixel_index / columns(), current_frame));
    pixel_index++;
    if (pixel_index == pixels()) begin
      last_pixel_cycle[current_frame] = cycle + 1;
      view_outcome[current_frame] = DONE;
      search_from = current_frame + 1;
      views_done++;
      if (mismatches_in_view > 0)
        note($sformatf("view of frame %0d has %0d wrong pixels", current_frame, mismatches_in_view));
      current_frame = -1;
      pixel_index = 0;
    end
  endfunction

  // STREAM
  always @(negedge clk) begin
    if (!rst_n) begin
      abandon();
      if (!rst_n_before && view_tvalid === 1'b1)
        fail("view_tvalid high while rst_n is asserted");
      view_tready = next_ready();
    end else begin
      if (stalled && (view_tvalid !== 1'b1 || {view_tuser, view_tlast, view_tdata} !== stalled_word))
        fail("view stream changed while view_tready was low");
      view_tready = next_ready();
      if (view_tvalid === 1'b1 && view_tready)
        take_pixel();
      stalled = (view_tvalid === 1'b1) && !view_tready;
      stalled_word = {view_tuser, view_tlast, view_tdata};
    end
    rst_n_before = rst_n;
  end

endmodule
