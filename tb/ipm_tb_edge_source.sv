`timescale 1ns/1ps

module ipm_tb_edge_source
  import ipm_tb_pkg::*;
(
  input  logic clk,
  output logic [31:0] edge_tdata,
  output logic edge_tvalid,
  output logic edge_tuser,
  output logic edge_tlast,
  input  logic edge_tready
);

  // CONTROL FROM THE TESTBENCH
  bit hold = 1;          // start no new beat; a beat already offered stays offered
  bit skip_gap = 0;      // offer the next beat at once
  int stop_before = 0;   // beats from this index on wait

  // STATE
  int beat_index = 0;
  int gap_left = 0;
  bit offered = 0;
  bit accept_pending = 0;
  int accepted_total = 0;

  function automatic int beat_frame(int index);
    return int'(beat_words[index][55:48]);
  endfunction

  function automatic int beat_gap(int index);
    return int'(beat_words[index][47:40]) + extra_idle[index];
  endfunction

  function automatic int beat_row(int index);
    return int'(beat_words[index][21:11]);
  endfunction

  initial begin
    edge_tdata = '0;
    edge_tvalid = 1'b0;
    edge_tuser = 1'b0;
    edge_tlast = 1'b0;
  end

  // BEAT SEQUENCE
  // Inputs change and handshakes are judged at the falling edge, half a cycle away from the sampling edge.
  always @(negedge clk) begin
    if (accept_pending) begin
      accepted_total++;
      beat_index++;
      offered = 0;
      if (beat_index < beat_total)
        gap_left = beat_gap(beat_index);
    end

    if (!offered) begin
      if (skip_gap && !hold) begin
        gap_left = 0;
        skip_gap = 0;
      end
      if (beat_index >= beat_total || beat_index >= stop_before || hold) begin
        edge_tvalid = 1'b0;
      end else if (gap_left > 0) begin
        gap_left--;
        edge_tvalid = 1'b0;
      end else begin
        edge_tdata = beat_words[beat_index][31:0];
        edge_tlast = beat_words[beat_index][32];
        edge_tuser = beat_words[beat_index][33];
        edge_tvalid = 1'b1;
        offered = 1;
      end
    end

    accept_pending = edge_tvalid && edge_tready;
  end

  // Starts the case again from its first beat; used while the design's core is in reset.
  function automatic void restart();
    beat_index = 0;
    offered = 0;
    accept_pending = 0;
    edge_tvalid = 1'b0;
    gap_left = (beat_total > 0) ? beat_gap(0) : 0;
  endfunction

endmodule
