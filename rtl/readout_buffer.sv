// Readout buffer to the transform
module readout_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stream_reset,
  input  logic         scan_en,

  input  logic         tag_load,
  input  logic         tag_abort,
  input  logic [7:0]   tag_last_y,
  input  logic [23:0]  tag_t_close,
  input  logic [6:0]   word_load,
  input  logic [127:0] stored_words,

  output logic         ro_valid,
  input  logic         ro_ready,
  output logic [31:0]  ro_n,
  output logic [31:0]  ro_s,
  output logic [31:0]  ro_sx,
  output logic [31:0]  ro_sy,
  output logic [31:0]  ro_sxx,
  output logic [31:0]  ro_syy,
  output logic [31:0]  ro_sxy,
  output logic [95:0]  ro_sv,
  output logic         ro_abort,
  output logic [7:0]   ro_last_y,
  output logic [23:0]  ro_t_close
);

  logic        tag_clock;
  logic [6:0]  word_clock;
  logic [31:0] words [7];

  // hold the slot's flags and close time
  clock_gate u_tag_gate (
    .clk(clk),
    .enable(tag_load),
    .test_enable(scan_en),
    .gclk(tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    ro_abort <= tag_abort;
    ro_last_y <= tag_last_y;
    ro_t_close <= tag_t_close;
  end

  // hold channel 0 words 0 to 6 as they arrive
  for (genvar k = 0; k < 7; k++) begin : g_word
    logic [31:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable(word_load[k]),
      .test_enable(scan_en),
      .gclk(word_clock[k])
    );

    always_ff @(posedge word_clock[k]) begin
      word <= stored_words[31:0];
    end

    assign words[k] = word;
  end

  // take sum v of channels 1 to 3 with word 1
  always_ff @(posedge word_clock[1]) begin
    ro_sv <= stored_words[127:32];
  end

  assign ro_n = words[0];
  assign ro_s = words[1];
  assign ro_sx = words[2];
  assign ro_sy = words[3];
  assign ro_sxx = words[4];
  assign ro_syy = words[5];
  assign ro_sxy = words[6];

  // Offer the object once words 0 and 1 are in. Words 2 to 6 follow one a
  // cycle, and the transform takes them five cycles after it accepts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
    end else if (stream_reset) begin
      ro_valid <= 1'b0;
    end else if (word_load[1]) begin
      ro_valid <= 1'b1;
    end else if (ro_ready) begin
      ro_valid <= 1'b0;
    end
  end

endmodule
