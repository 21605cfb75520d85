// Input buffer of DEPTH trace beats in front of the frame packer.
module tpf_input_buffer #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         trace_tvalid,
  output logic         trace_tready,
  input  logic [511:0] trace_tdata,
  input  logic [63:0]  trace_tkeep,
  input  logic         trace_tlast,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [63:0]  out_keep,
  output logic         out_last
);

  localparam int BEAT_WIDTH = 577;

  logic [BEAT_WIDTH-1:0] beat_in;
  logic [BEAT_WIDTH-1:0] beat_out;
  logic                  push;
  logic                  pop;

  assign beat_in = {trace_tlast, trace_tkeep, trace_tdata};
  assign push = trace_tvalid & trace_tready;
  assign pop = out_valid & out_ready;
  assign out_data = beat_out[511:0];
  assign out_keep = beat_out[575:512];
  assign out_last = beat_out[576];

  // A beat that arrives after a cycle with trace_tvalid low is taken only
  // once the buffer has drained. The packer then sees in_valid low between
  // the beats before an idle period and those after it, which is where it
  // places an early close.

  if (DEPTH == 1) begin : g_single

    // SINGLE ENTRY
    logic                  full;
    logic                  full_next;
    logic                  free;       // entry empty, low in reset
    logic                  pass;       // no drain pending, low in reset
    logic                  hold_next;
    logic                  entry_clk;
    logic [BEAT_WIDTH-1:0] entry;

    // Ready is one gate from flops, so a full entry is replaced in the
    // cycle that the packer takes it.
    assign trace_tready = free | (out_ready & pass);
    assign full_next = push | (full & ~pop);
    assign hold_next = full_next & (~pass | ~trace_tvalid);
    assign out_valid = full;
    assign beat_out = entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full <= 1'b0;
        free <= 1'b0;
        pass <= 1'b0;
      end else begin
        full <= full_next;
        free <= ~full_next;
        pass <= ~hold_next;
      end
    end

    tpf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat_in;
    end

  end else begin : g_multiple

    // ENTRIES AND POINTERS
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

    logic [DEPTH-1:0]       write_select;    // one-hot
    logic [DEPTH-1:0]       read_select;     // one-hot
    logic [COUNT_WIDTH-1:0] count;
    logic [COUNT_WIDTH-1:0] count_next;
    logic                   hold;
    logic                   hold_next;
    logic                   ready;
    logic                   valid;
    logic [BEAT_WIDTH-1:0]  entry [DEPTH];
    logic [DEPTH-1:0]       entry_clk;

    assign trace_tready = ready;
    assign out_valid = valid;

    always_comb begin
      count_next = count;
      if (push && !pop) begin
        count_next = count + 1'b1;
      end else if (pop && !push) begin
        count_next = count - 1'b1;
      end
    end

    assign hold_next = (count_next != '0) & (hold | ~trace_tvalid);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_select <= DEPTH'(1);
        read_select <= DEPTH'(1);
        count <= '0;
        hold <= 1'b0;
        ready <= 1'b0;
        valid <= 1'b0;
      end else begin
        if (push) begin
          write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
        if (pop) begin
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
        count <= count_next;
        hold <= hold_next;
        ready <= (count_next < COUNT_WIDTH'(DEPTH)) & ~hold_next;
        valid <= count_next != '0;
      end
    end

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic [BEAT_WIDTH-1:0] stored;

      tpf_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push & write_select[index]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[index])
      );

      always_ff @(posedge entry_clk[index]) begin
        stored <= beat_in;
      end

      assign entry[index] = stored;
    end

    // READ MUX
    always_comb begin
      beat_out = '0;
      for (int index = 0; index < DEPTH; index++) begin
        beat_out = beat_out | (entry[index] & {BEAT_WIDTH{read_select[index]}});
      end
    end

  end

endmodule
