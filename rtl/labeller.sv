// Object labeller
module labeller
  import funchal_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  stream_reset,
  input  logic                  scan_en,

  input  logic                  th_valid,
  input  logic [7:0]            th_col,
  input  logic                  th_line_end,
  input  logic                  th_mask,
  input  logic                  line_damaged,
  input  logic [31:0]           dl_codes,
  input  logic [7:0]            line_count,
  input  logic [7:0]            lines_since_reset,
  input  logic [23:0]           now,

  output logic                  cmd_valid,
  output logic [1:0]            cmd_type,
  output logic [4:0]            cmd_slot,
  output logic [4:0]            cmd_absorbed,
  output logic [7:0]            cmd_ox,
  output logic [7:0]            cmd_oy,
  output logic [7:0]            cmd_y,
  output logic [8:0]            cmd_dx,
  output logic [8:0]            cmd_dy,
  output logic [31:0]           cmd_close_mask,
  output logic [23:0]           cmd_time,
  output logic [8:0]            cmd_n,
  output logic [4*20-1:0]       cmd_s0,
  output logic [4*32-1:0]       cmd_s1,
  output logic [4*32-1:0]       cmd_s2,
  input  logic [4:0]            cmd_free,
  input  logic [2:0]            run_free,

  output logic [31:0]           slot_abort,
  output logic [32*8-1:0]       slot_last_y,
  input  logic                  readout_done,
  input  logic [4:0]            readout_slot,
  output logic                  inc_oversize,
  output logic                  inc_lost,
  output logic                  inc_slot_overflow,

  input  logic                  func_en,
  input  logic                  bg_mask_bist_en,
  input  logic                  bg_mask_bist_port,
  input  logic                  bg_mask_bist_men,
  input  logic                  bg_mask_bist_wen,
  input  logic                  bg_mask_bist_ren,
  input  logic [7:0]            bg_mask_bist_addr,
  input  logic [31:0]           bg_mask_bist_din,
  output logic [31:0]           bg_mask_bist_dout,
  output logic [31:0]           bg_mask_bist_dout_b
);

  localparam logic [1:0] UNLABELLED = 2'd0;
  localparam logic [1:0] PROVISIONAL = 2'd1;
  localparam logic [1:0] LABELLED = 2'd2;
  localparam logic [7:0] LAST_COLUMN = 8'(COLUMNS - 1);
  localparam logic [7:0] DELAY_LINES = 8'd16;

  // line state carried with each token
  typedef struct packed {
    logic [7:0] line;
    logic       labels_usable;
    logic       mask_usable;
  } line_info_t;

  typedef struct packed {
    logic       column;
    logic       line_end;
    logic       prefetch;
    logic [7:0] col;
    logic       mask;
    line_info_t line_info;
  } token_t;

  line_info_t held_line_info;
  line_info_t input_line_info;
  token_t token1;
  token_t token2;
  token_t token3;
  logic [15:0] square;
  logic [23:0] close_time;

  logic read_en;
  logic [7:0] read_addr;
  logic [31:0] read_data;
  logic write_en;
  logic [7:0] write_addr;
  logic [31:0] write_data;
  logic [23:0] fresh;

  logic [15:0] history;
  logic left_mask;
  logic left_below;
  logic left_known;
  logic [4:0] left_label;
  logic left_overflow;
  logic mid_known;
  logic [4:0] mid_label;
  logic mid_overflow;

  logic [4:0] run_label;
  logic [1:0] run_state;
  logic [7:0] run_first;
  logic run_cont;
  logic run_tainted;
  logic [8:0] run_n;

  logic has_right;
  logic expected_parity;
  logic right_current;
  logic right_known;
  logic right_overflow;
  logic right_mask;
  logic right_below;
  logic [4:0] right_root;
  logic mask;
  logic in_run;
  logic start;
  logic last;
  logic [SLOTS-1:0] free_slots;
  logic any_free;
  logic [4:0] lowest_free;
  logic [4:0] base_label;
  logic [1:0] base_state;
  logic right_found;
  logic absorb;
  logic adopt;
  logic allocate;
  logic [4:0] next_label;
  logic [1:0] next_state;
  logic next_cont;
  logic next_tainted;
  logic [8:0] next_n;
  logic [16:0] damaged_lines;
  logic near_damage;

  logic event_run_end;
  logic event_labelled;
  logic [4:0] event_label;
  logic event_merge;
  logic [4:0] event_absorbed;
  logic event_line_end;
  logic [7:0] event_first;
  logic [7:0] event_last;
  logic event_cont;
  logic event_tainted;
  logic [8:0] event_n;
  logic [7:0] event_line;

  logic [SLOTS-1:0] close_mask;
  logic [SLOTS-1:0] abort_flags;
  logic [SLOTS-1:0] lost_set;
  logic [7:0] survivor_ox;
  logic [7:0] survivor_oy;
  logic [7:0] absorbed_ox;
  logic [7:0] absorbed_oy;
  logic [4:0] check_label;
  logic [4:0] check_root;
  logic entry_load;
  logic entry_add;
  logic stale_set;
  logic [4:0] stale_set_slot;
  logic stale_clear;
  logic [4:0] stale_clear_slot;

  // take the line state at column 0 and carry it with the tokens, because
  // line_count advances before the last columns of a line arrive here
  assign input_line_info = (th_valid && th_col == 8'd0)
                       ? '{line: line_count,
                           labels_usable: lines_since_reset != 8'd0,
                           mask_usable: lines_since_reset >= DELAY_LINES}
                       : held_line_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_line_info <= '0;
    end else if (stream_reset) begin
      held_line_info <= '0;
    end else begin
      held_line_info <= input_line_info;
    end
  end

  // catch the cycle counter at the line end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_time <= '0;
    end else if (th_line_end) begin
      close_time <= now;
    end
  end

  // read one column ahead, and column 0 at the line end and during reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      read_addr <= '0;
    end else begin
      read_en <= stream_reset || th_line_end || (th_valid && th_col != LAST_COLUMN);
      read_addr <= (stream_reset || th_line_end) ? 8'd0 : th_col + 8'd1;
    end
  end

  // carry each token to the label stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token1 <= '0;
      token2 <= '0;
      token3 <= '0;
    end else if (stream_reset) begin
      token1 <= '{prefetch: 1'b1, default: '0};
      token2 <= '0;
      token3 <= '0;
    end else begin
      token1 <= '{
        column: th_valid,
        line_end: th_line_end,
        prefetch: 1'b0,
        col: th_col,
        mask: th_mask,
        line_info: input_line_info
      };
      token2 <= token1;
      token3 <= token2;
    end
  end

  // square the column once for all channels
  always_ff @(posedge clk) begin
    square <= token1.col * token1.col;
  end

  // mask history and labels per column
  sram_2p_256x32 u_bg_mask (
    .clk(clk),
    .func_en(func_en),
    .rd_en(read_en),
    .rd_addr(read_addr),
    .rd_data(read_data),
    .wr_en(write_en),
    .wr_addr(write_addr),
    .wr_data(write_data),
    .bist_en(bg_mask_bist_en),
    .bist_port(bg_mask_bist_port),
    .bist_men(bg_mask_bist_men),
    .bist_wen(bg_mask_bist_wen),
    .bist_ren(bg_mask_bist_ren),
    .bist_addr(bg_mask_bist_addr),
    .bist_din(bg_mask_bist_din),
    .b_rd_data(bg_mask_bist_dout_b)
  );

  assign bg_mask_bist_dout = read_data;

  // capture the macro output in every cycle, as it holds the last word read
  always_ff @(posedge clk) begin
    fresh <= read_data[23:0];
  end

  // check the stored label and overflow flag of the right-hand column
  assign has_right = token3.col != LAST_COLUMN;
  assign expected_parity = token3.line_end ? token3.line_info.line[0] : !token3.line_info.line[0];
  assign right_current = fresh[22] == expected_parity
                      && (token3.line_end || (token3.column && token3.line_info.labels_usable && has_right));
  assign right_known = fresh[21] && right_current;
  assign right_overflow = fresh[23] && right_current;
  assign right_mask = fresh[15] && token3.line_info.mask_usable && has_right;
  assign right_below = fresh[14] && has_right;

  // resolve it to a live root
  alias_table u_alias_table (
    .clk(clk),
    .rst_n(rst_n),
    .label(fresh[20:16]),
    .root(right_root),
    .check_label(check_label),
    .check_root(check_root),
    .allocate(allocate),
    .allocate_slot(lowest_free),
    .absorb(absorb),
    .absorb_slot(right_root),
    .adopt(adopt),
    .adopt_slot(run_label),
    .target(next_label)
  );

  // find run edges on the delayed line
  assign mask = history[15] && token3.line_info.mask_usable;
  assign in_run = token3.column && mask;
  assign start = in_run && !left_mask;
  assign last = in_run && !right_mask;

  // pick the lowest free slot
  always_comb begin
    lowest_free = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (free_slots[slot]) begin
        lowest_free = 5'(slot);
      end
    end
  end

  assign any_free = |free_slots;

  // label the run at its first column
  always_comb begin
    if (!start) begin
      base_label = run_label;
      base_state = run_state;
    end else if (left_known) begin
      base_label = left_label;
      base_state = LABELLED;
    end else if (mid_known) begin
      base_label = mid_label;
      base_state = LABELLED;
    end else if (right_known) begin
      base_label = right_root;
      base_state = LABELLED;
    end else if (any_free) begin
      base_label = lowest_free;
      base_state = PROVISIONAL;
    end else begin
      base_label = '0;
      base_state = UNLABELLED;
    end
  end

  // join the label found on the right. A labelled run absorbs a different
  // root and any other run takes it, which leaves the compare to absorption.
  assign right_found = in_run && right_known;
  assign absorb = right_found && base_state == LABELLED && right_root != base_label;
  assign adopt = right_found && base_state == PROVISIONAL;
  assign allocate = start && base_state == PROVISIONAL;
  assign next_label = (right_found && base_state != LABELLED) ? right_root : base_label;
  assign next_state = right_found ? LABELLED : base_state;
  assign next_cont = (!start && run_cont) || left_below || history[14] || right_below;

  // Keep the damaged flags of the last 17 lines taken, newest in bit 0. While line n streams in,
  // line n-16 is labelled, so bits 14 to 16 hold the labelled line and its two neighbours.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      damaged_lines <= '0;
    end else if (stream_reset) begin
      damaged_lines <= '0;
    end else if (token3.line_end) begin
      damaged_lines <= {damaged_lines[15:0], line_damaged};
    end
  end

  assign near_damage = |damaged_lines[16:14];

  // taint a run that meets an overflow column above, covers one itself or lies beside a damaged line
  assign next_tainted = (start ? left_overflow || mid_overflow : run_tainted)
                     || right_overflow
                     || next_state == UNLABELLED
                     || near_damage;
  assign next_n = start ? 9'd1 : run_n + 9'd1;

  // slide the window
  always_ff @(posedge clk) begin
    if (token3.column || token3.line_end || token3.prefetch) begin
      history <= fresh[15:0];
    end
  end

  // store a right label that joined the run as the run label, because the
  // alias written in this cycle is not seen by the stored copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_mask <= 1'b0;
      left_below <= 1'b0;
      left_known <= 1'b0;
      left_label <= '0;
      left_overflow <= 1'b0;
      mid_known <= 1'b0;
      mid_label <= '0;
      mid_overflow <= 1'b0;
    end else if (token3.column) begin
      left_mask <= mask;
      left_below <= history[14];
      left_known <= mid_known;
      left_label <= mid_label;
      left_overflow <= mid_overflow;
      mid_known <= right_known;
      mid_label <= (right_found && base_state == LABELLED) ? base_label : right_root;
      mid_overflow <= right_overflow;
    end else if (token3.line_end || token3.prefetch) begin
      left_mask <= 1'b0;
      left_below <= 1'b0;
      left_known <= 1'b0;
      left_overflow <= 1'b0;
      mid_known <= right_known;
      mid_label <= right_root;
      mid_overflow <= right_overflow;
    end
  end

  // follow the current run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_label <= '0;
      run_state <= UNLABELLED;
      run_first <= '0;
      run_cont <= 1'b0;
      run_tainted <= 1'b0;
      run_n <= '0;
    end else if (in_run) begin
      run_label <= next_label;
      run_state <= next_state;
      run_cont <= next_cont;
      run_tainted <= next_tainted;
      run_n <= next_n;
      if (start) begin
        run_first <= token3.col;
      end
    end
  end

  // write the column back with its label as known now
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_en <= !stream_reset && token3.column;
      write_addr <= token3.col;
      write_data <= {
        8'd0,
        in_run && next_state == UNLABELLED,
        token3.line_info.line[0],
        in_run && next_state != UNLABELLED,
        in_run ? next_label : 5'd0,
        history[14:0],
        token3.mask
      };
    end
  end

  // pass run ends, merges and line ends to the update stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_run_end <= 1'b0;
      event_labelled <= 1'b0;
      event_label <= '0;
      event_merge <= 1'b0;
      event_absorbed <= '0;
      event_line_end <= 1'b0;
      event_first <= '0;
      event_last <= '0;
      event_cont <= 1'b0;
      event_tainted <= 1'b0;
      event_n <= '0;
      event_line <= '0;
      inc_slot_overflow <= 1'b0;
    end else if (stream_reset) begin
      event_run_end <= 1'b0;
      event_merge <= 1'b0;
      event_line_end <= 1'b0;
      inc_slot_overflow <= 1'b0;
    end else begin
      event_run_end <= last;
      event_labelled <= next_state != UNLABELLED;
      event_label <= next_label;
      event_merge <= absorb;
      event_absorbed <= right_root;
      event_line_end <= token3.line_end;
      event_first <= start ? token3.col : run_first;
      event_last <= token3.col;
      event_cont <= next_cont;
      event_tainted <= next_tainted;
      event_n <= next_n;
      event_line <= token3.line_info.line;
      inc_slot_overflow <= event_run_end && !event_labelled;
    end
  end

  slot_table u_slot_table (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .scan_en(scan_en),
    .allocate(allocate && !stream_reset),
    .allocate_slot(lowest_free),
    .allocate_column(token3.col),
    .allocate_line(token3.line_info.line),
    .absorb(absorb && !stream_reset),
    .absorb_slot(right_root),
    .adopt(adopt && !stream_reset),
    .adopt_slot(run_label),
    .line_release(token3.line_end),
    .free_slots(free_slots),
    .run_end(event_run_end && event_labelled),
    .merge(event_merge),
    .survivor(event_label),
    .absorbed(event_absorbed),
    .run_first(event_first),
    .run_last(event_last),
    .run_cont(event_cont),
    .run_tainted(event_tainted),
    .line(event_line),
    .line_close(event_line_end),
    .close_mask(close_mask),
    .survivor_ox(survivor_ox),
    .survivor_oy(survivor_oy),
    .absorbed_ox(absorbed_ox),
    .absorbed_oy(absorbed_oy),
    .abort_flags(abort_flags),
    .lost_set(lost_set),
    .stale_set(stale_set),
    .stale_set_slot(stale_set_slot),
    .stale_clear(stale_clear),
    .stale_clear_slot(stale_clear_slot),
    .readout_done(readout_done),
    .readout_slot(readout_slot),
    .slot_abort(slot_abort),
    .slot_last_y(slot_last_y),
    .inc_oversize(inc_oversize),
    .inc_lost(inc_lost)
  );

  command_issue u_command_issue (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .run_end(event_run_end),
    .labelled(event_labelled),
    .label(event_label),
    .run_n(event_n),
    .line(event_line),
    .merge(event_merge),
    .absorbed(event_absorbed),
    .line_end(event_line_end),
    .close_mask(close_mask),
    .close_time(close_time),
    .survivor_ox(survivor_ox),
    .survivor_oy(survivor_oy),
    .absorbed_ox(absorbed_ox),
    .absorbed_oy(absorbed_oy),
    .abort_flags(abort_flags),
    .check_label(check_label),
    .check_root(check_root),
    .lost_set(lost_set),
    .stale_set(stale_set),
    .stale_set_slot(stale_set_slot),
    .stale_clear(stale_clear),
    .stale_clear_slot(stale_clear_slot),
    .entry_load(entry_load),
    .entry_add(entry_add),
    .cmd_valid(cmd_valid),
    .cmd_type(cmd_type),
    .cmd_slot(cmd_slot),
    .cmd_absorbed(cmd_absorbed),
    .cmd_ox(cmd_ox),
    .cmd_oy(cmd_oy),
    .cmd_y(cmd_y),
    .cmd_dx(cmd_dx),
    .cmd_dy(cmd_dy),
    .cmd_close_mask(cmd_close_mask),
    .cmd_time(cmd_time),
    .cmd_n(cmd_n),
    .cmd_free(cmd_free),
    .run_free(run_free)
  );

  // sum every channel over the runs
  accumulator u_accumulator0 (
    .clk(clk),
    .rst_n(rst_n),
    .code(dl_codes[7:0]),
    .column(token2.col),
    .square(square),
    .pixel_add(in_run),
    .run_start(start),
    .entry_load(entry_load),
    .entry_add(entry_add),
    .entry_s0(cmd_s0[19:0]),
    .entry_s1(cmd_s1[31:0]),
    .entry_s2(cmd_s2[31:0])
  );

  accumulator u_accumulator1 (
    .clk(clk),
    .rst_n(rst_n),
    .code(dl_codes[15:8]),
    .column(token2.col),
    .square(square),
    .pixel_add(in_run),
    .run_start(start),
    .entry_load(entry_load),
    .entry_add(entry_add),
    .entry_s0(cmd_s0[39:20]),
    .entry_s1(cmd_s1[63:32]),
    .entry_s2(cmd_s2[63:32])
  );

  accumulator u_accumulator2 (
    .clk(clk),
    .rst_n(rst_n),
    .code(dl_codes[23:16]),
    .column(token2.col),
    .square(square),
    .pixel_add(in_run),
    .run_start(start),
    .entry_load(entry_load),
    .entry_add(entry_add),
    .entry_s0(cmd_s0[59:40]),
    .entry_s1(cmd_s1[95:64]),
    .entry_s2(cmd_s2[95:64])
  );

  accumulator u_accumulator3 (
    .clk(clk),
    .rst_n(rst_n),
    .code(dl_codes[31:24]),
    .column(token2.col),
    .square(square),
    .pixel_add(in_run),
    .run_start(start),
    .entry_load(entry_load),
    .entry_add(entry_add),
    .entry_s0(cmd_s0[79:60]),
    .entry_s1(cmd_s1[127:96]),
    .entry_s2(cmd_s2[127:96])
  );

endmodule
