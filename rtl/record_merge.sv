// Record merge of one channel
module record_merge #(
  parameter bit MOMENTS = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stream_reset,
  input  logic        scan_en,

  // sweep control from record_control
  input  logic        read_request,
  input  logic [7:0]  read_address,
  input  logic        fetch_keep,
  input  logic        source_held,
  input  logic        fill_load,
  input  logic [2:0]  fill_word,
  input  logic        update_write,
  input  logic        update_keep,
  input  logic [2:0]  update_word,
  input  logic [7:0]  update_address,

  // Translation control and the run entry of this channel. Without MOMENTS
  // only sum v is kept, so most of these inputs are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] origin,
  input  logic [10:0] step,
  input  logic        step_run,
  input  logic [8:0]  shift_x,
  input  logic [8:0]  shift_y,
  input  logic [8:0]  run_n,
  input  logic [19:0] run_s0,
  input  logic [31:0] run_s1,
  input  logic [31:0] run_s2,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [31:0] stored_word,

  input  logic        func_en,
  input  logic        record_bist_en,
  input  logic        record_bist_port,
  input  logic        record_bist_men,
  input  logic        record_bist_wen,
  input  logic        record_bist_ren,
  input  logic [7:0]  record_bist_addr,
  input  logic [31:0] record_bist_din,
  output logic [31:0] record_bist_dout,
  output logic [31:0] record_bist_dout_b
);

  logic        sram_read_enable;
  logic [7:0]  sram_read_address;
  logic [31:0] sram_read_data;
  logic [31:0] captured_word;
  logic        sram_write_enable;
  logic [7:0]  sram_write_address;
  logic [31:0] sram_write_data;
  logic        read_next;
  logic        write_next;
  logic [31:0] contribution;
  logic [31:0] held_word;
  logic [31:0] held_source;
  logic [31:0] source_word;
  logic [31:0] update_sum;

  sram_2p_256x32 u_record (
    .clk(clk),
    .func_en(func_en),
    .rd_en(sram_read_enable),
    .rd_addr(sram_read_address),
    .rd_data(sram_read_data),
    .wr_en(sram_write_enable),
    .wr_addr(sram_write_address),
    .wr_data(sram_write_data),
    .bist_en(record_bist_en),
    .bist_port(record_bist_port),
    .bist_men(record_bist_men),
    .bist_wen(record_bist_wen),
    .bist_ren(record_bist_ren),
    .bist_addr(record_bist_addr),
    .bist_din(record_bist_din),
    .b_rd_data(record_bist_dout_b)
  );

  assign record_bist_dout = sram_read_data;

  // register port A inputs beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read_enable <= 1'b0;
    end else if (stream_reset) begin
      sram_read_enable <= 1'b0;
    end else begin
      sram_read_enable <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    sram_read_address <= read_address;
    captured_word <= sram_read_data;
  end

  // Take the absorbed word from port A, or from the held words when the
  // absorbed slot is the one updated last, and drop it if the slot holds no
  // record.
  assign source_word = source_held ? held_source : captured_word;
  assign stored_word = source_word & {32{fetch_keep}};

  // Add the translated word to the held word and write the sum on port B.
  // A slot that holds no record takes the contribution alone.
  assign update_sum = update_keep ? held_word + contribution : contribution;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write_enable <= 1'b0;
    end else if (stream_reset) begin
      sram_write_enable <= 1'b0;
    end else begin
      sram_write_enable <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    sram_write_address <= update_address;
    sram_write_data <= update_sum;
  end

  if (MOMENTS) begin : g_moments
    logic [31:0] words [7];
    logic [31:0] load_value [7];
    logic [6:0]  load_enable;
    logic [31:0] merge_source;
    logic [15:0] factor;
    logic [31:0] operand;
    logic [31:0] product;
    logic [31:0] sum_addend;
    logic [31:0] addend_early;
    logic [31:0] sum;
    logic [30:0] twice_addend;
    logic [31:0] twice_sum;

    logic [31:0] held [7];

    assign read_next = read_request;
    assign write_next = update_write;
    assign contribution = update_word == 3'd7 ? {16'd0, origin} : words[update_word];
    assign held_word = update_word == 3'd7 ? 32'd0 : held[update_word];
    assign held_source = fill_word == 3'd7 ? 32'd0 : held[fill_word];

    // hold the survivor's words, from a fill or from each sum written
    for (genvar k = 0; k < 7; k++) begin : g_held
      logic        held_clock;
      logic        fill_here;
      logic        sum_here;
      logic [31:0] word;

      assign fill_here = fill_load && fill_word == 3'(k);
      assign sum_here = update_write && update_word == 3'(k);

      clock_gate u_gate (
        .clk(clk),
        .enable(fill_here || sum_here),
        .test_enable(scan_en),
        .gclk(held_clock)
      );

      always_ff @(posedge held_clock) begin
        word <= fill_here ? captured_word : update_sum;
      end

      assign held[k] = word;
    end

    // A run enters as a record on its own line with the origin at column 0
    // (Sy, Syy and Sxy zero), translated by (-ox, y) like an absorbed object.
    assign merge_source = step_run ? 32'd0 : stored_word;

    // select the value and step of each translated word
    always_comb begin
      load_value[0] = step_run ? {23'd0, run_n} : stored_word;
      load_value[1] = step_run ? {12'd0, run_s0} : stored_word;
      load_value[2] = step[4] ? sum : (step_run ? run_s1 : stored_word);
      load_value[3] = step[5] ? sum : merge_source;
      load_value[4] = step[8] ? sum : (step_run ? run_s2 : stored_word);
      load_value[5] = step[9] ? sum : merge_source;
      load_value[6] = sum;
      load_enable[0] = step[0];
      load_enable[1] = step[1];
      load_enable[2] = step[2] | step[4];
      load_enable[3] = step[3] | step[5];
      load_enable[4] = step[4] | step[8];
      load_enable[5] = step[5] | step[9];
      load_enable[6] = step[6] | step[10];
    end

    for (genvar k = 0; k < 7; k++) begin : g_word
      logic        word_clock;
      logic [31:0] word;

      clock_gate u_gate (
        .clk(clk),
        .enable(load_enable[k]),
        .test_enable(scan_en),
        .gclk(word_clock)
      );

      always_ff @(posedge word_clock) begin
        word <= load_value[k];
      end

      assign words[k] = word;
    end

    // choose the multiplier inputs of each step
    assign factor = (step[2] | step[6] | step[7]) ? {{7{shift_y[8]}}, shift_y} : {{7{shift_x[8]}}, shift_x};

    always_comb begin
      if (step[2]) begin
        operand = words[1];
      end else if (step[7]) begin
        operand = words[2];
      end else if (step[5] | step[6]) begin
        operand = twice_sum;
      end else if (step[1] & step_run) begin
        operand = {12'd0, run_s0};
      end else begin
        operand = merge_source;
      end
    end

    record_multiplier u_multiplier (
      .clk(clk),
      .factor(factor),
      .operand(operand),
      .product(product)
    );

    // Select each word's addend a step early. No word is loaded in the
    // step before it is added to, because steps of two operations are at
    // least eight apart. Only the stored word of step 6 comes straight in.
    always_ff @(posedge clk) begin
      if (step[3]) begin
        addend_early <= words[2];
      end else if (step[4]) begin
        addend_early <= words[3];
      end else if (step[7]) begin
        addend_early <= words[4];
      end else if (step[8]) begin
        addend_early <= words[5];
      end else begin
        addend_early <= words[6];
      end
    end

    // Add each product to its word. The stored word of step 6 enters
    // unmasked, and the keep decision selects after the adder. A run takes
    // the product alone, because fetch_keep then belongs to whatever sweep is
    // on port A (unknown after power-up).
    assign sum_addend = step[6] ? source_word : addend_early;

    assign sum = (step[6] && (step_run || !fetch_keep)) ? product : product + sum_addend;

    // form 2 Sx + dx S and 2 Sy + dy S for the second-order words
    assign twice_addend = step[5] ? words[3][30:0] : words[2][30:0];

    always_ff @(posedge clk) begin
      twice_sum <= product + {twice_addend, 1'b0};
    end
  end else begin : g_sum
    logic        sum_clock;
    logic [31:0] sum_v;

    logic        held_clock;
    logic        held_fill;
    logic [31:0] held_sum;

    // read and write word 1 only, the others are never used
    assign read_next = read_request && read_address[2:0] == 3'd1;
    assign write_next = update_write && update_word == 3'd1;
    assign contribution = sum_v;
    assign held_word = held_sum;
    assign held_source = held_sum;

    assign held_fill = fill_load && fill_word == 3'd1;

    clock_gate u_held_gate (
      .clk(clk),
      .enable(held_fill || write_next),
      .test_enable(scan_en),
      .gclk(held_clock)
    );

    always_ff @(posedge held_clock) begin
      held_sum <= held_fill ? captured_word : update_sum;
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(step[1]),
      .test_enable(scan_en),
      .gclk(sum_clock)
    );

    always_ff @(posedge sum_clock) begin
      sum_v <= step_run ? {12'd0, run_s0} : stored_word;
    end
  end

endmodule
