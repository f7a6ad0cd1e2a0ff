// Record merge sequencing
module record_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stream_reset,
  input  logic         scan_en,

  // commands from the labeller
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_type,
  input  logic [4:0]   cmd_slot,
  input  logic [4:0]   cmd_absorbed,
  input  logic [7:0]   cmd_ox,
  input  logic [7:0]   cmd_oy,
  input  logic [7:0]   cmd_y,
  input  logic [8:0]   cmd_dx,
  input  logic [8:0]   cmd_dy,
  input  logic [31:0]  cmd_close_mask,
  input  logic [23:0]  cmd_time,
  input  logic [8:0]   cmd_n,
  input  logic [79:0]  cmd_s0,
  input  logic [31:0]  cmd_s1,
  input  logic [31:0]  cmd_s2,
  output logic [4:0]   cmd_free,
  output logic [2:0]   run_free,

  input  logic [31:0]  slot_abort,
  input  logic [255:0] slot_last_y,
  output logic         readout_done,
  output logic [4:0]   readout_slot,

  // sweep control to the record merges
  output logic         read_request,
  output logic [7:0]   read_address,
  output logic         fetch_keep,
  output logic         source_held,
  output logic         fill_load,
  output logic [2:0]   fill_word,
  output logic         update_write,
  output logic         update_keep,
  output logic [2:0]   update_word,
  output logic [7:0]   update_address,
  output logic [15:0]  origin,

  // translation control and the run entry at the head
  output logic [10:0]  step,
  output logic         step_run,
  output logic [8:0]   shift_x,
  output logic [8:0]   shift_y,
  output logic [8:0]   run_n,
  output logic [79:0]  run_s0,
  output logic [31:0]  run_s1,
  output logic [31:0]  run_s2,

  // readout buffer loads
  output logic         tag_load,
  output logic         tag_abort,
  output logic [7:0]   tag_last_y,
  output logic [23:0]  tag_t_close,
  output logic [6:0]   word_load,
  input  logic         ro_valid,
  input  logic         ro_ready
);

  typedef enum logic [1:0] {
    SOURCE  = 2'd0,
    FILL    = 2'd1,
    READOUT = 2'd2
  } fetch_kind_t;

  // Port A sweeps read words 0 to 6. Word 7 holds the origin, which no reader uses.
  localparam logic [2:0] LAST_WORD = 3'd6;

  // Cycles from the start of a run or merge to its update's first add:
  // five after step 0, or later when a fill of the survivor comes first.
  localparam logic [4:0] RUN_ADD = 5'd6;
  localparam logic [4:0] MERGE_ADD = 5'd8;
  localparam logic [4:0] FILL_ADD = 5'd11;

  logic [57:0]  command_in;
  logic [57:0]  command;
  logic         command_valid;
  logic         command_pop;
  logic         run_valid;
  logic         run_pop;

  logic [1:0]   head_type;
  logic [4:0]   head_slot;
  logic [4:0]   head_absorbed;
  logic [7:0]   head_ox;
  logic [7:0]   head_oy;
  logic [7:0]   head_y;
  logic [8:0]   head_dx;
  logic [8:0]   head_dy;
  logic [31:0]  head_mask;
  logic [23:0]  head_time;

  logic         start_run;
  logic         start_merge;
  logic         start_line;
  logic         start_readout;
  logic         run_ready;
  logic         merge_ready;
  logic         buffer_free;
  logic         buffer_claimed;
  logic         readout_last;
  logic         readout_held;
  logic         readout_settled;

  logic [31:0]  written;
  logic [31:0]  written_next;
  logic         written_slot;
  logic         written_absorbed;
  logic         written_readout;

  logic [31:0]  closing;
  logic [31:0]  closing_next;
  logic [31:0]  held_mask_next;
  logic [31:0]  below_held_next;
  logic [23:0]  close_time;
  logic [31:0]  lowest;
  logic [4:0]   lowest_slot;

  logic         held_valid;
  logic [4:0]   held_slot;
  logic [31:0]  held_mask;
  logic [31:0]  below_held;
  logic         survivor_held;
  logic         absorbed_held;
  logic         merge_fill;
  logic [4:0]   add_offset;
  logic [4:0]   fetch_wait;
  logic [4:0]   step_wait;
  logic [4:0]   update_wait;
  logic [4:0]   settle_wait;

  logic         run_started;
  logic [10:1]  step_shift;
  logic         staged_run;
  logic [8:0]   staged_shift_x;
  logic [8:0]   staged_shift_y;
  logic [15:0]  staged_origin;
  logic         translate_run;
  logic [15:0]  translate_origin;

  logic         fill_queued;
  logic [4:0]   fill_slot;

  logic         pending_valid;
  logic [3:0]   pending_delay;
  logic [4:0]   pending_slot;
  logic         pending_run;
  logic         pending_keep;
  logic         pending_start;

  logic         read_valid;
  fetch_kind_t  read_kind;
  logic [4:0]   read_slot;
  logic [2:0]   read_word;
  logic         read_keep;
  logic         read_held;
  logic         read_direct;
  logic         next_valid;
  fetch_kind_t  next_kind;
  logic [4:0]   next_slot;
  logic [2:0]   next_word;
  logic         next_keep;
  logic         next_held;
  logic         next_direct;
  logic         next_read;

  logic         data_valid;
  fetch_kind_t  data_kind;
  logic [2:0]   data_word;
  logic         data_keep;
  logic         data_held;
  logic         data_direct;
  logic         add_valid;
  fetch_kind_t  add_kind;
  logic [4:0]   add_slot;
  logic [2:0]   add_word;
  logic         add_held;
  logic         add_direct;
  logic [4:0]   data_slot;

  logic         update_valid;
  logic         update_run;
  logic [4:0]   update_slot;
  logic         update_last;

  logic         write_valid;
  logic [7:0]   write_address;
  logic         read_meets_write;
  logic         held_meets_update;

  // pack each command type into one entry
  always_comb begin
    if (cmd_type[1]) begin
      command_in = {cmd_type, cmd_time, cmd_close_mask};
    end else if (cmd_type[0]) begin
      command_in = {cmd_type, 28'd0, cmd_dy, cmd_dx, cmd_absorbed, cmd_slot};
    end else begin
      command_in = {cmd_type, 27'd0, cmd_y, cmd_oy, cmd_ox, cmd_slot};
    end
  end

  record_queue #(
    .DEPTH(16),
    .WIDTH(58)
  ) u_command_queue (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .scan_en(scan_en),
    .push(cmd_valid),
    .push_data(command_in),
    .pop(command_pop),
    .head_valid(command_valid),
    .head_data(command),
    .free(cmd_free)
  );

  record_queue #(
    .DEPTH(4),
    .WIDTH(153)
  ) u_run_queue (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .scan_en(scan_en),
    .push(cmd_valid && cmd_type == 2'd0),
    .push_data({cmd_s2, cmd_s1, cmd_s0, cmd_n}),
    .pop(run_pop),
    .head_valid(run_valid),
    .head_data({run_s2, run_s1, run_s0, run_n}),
    .free(run_free)
  );

  // unpack the head command
  assign head_type = command[57:56];
  assign head_slot = command[4:0];
  assign head_ox = command[12:5];
  assign head_oy = command[20:13];
  assign head_y = command[28:21];
  assign head_absorbed = command[9:5];
  assign head_dx = command[18:10];
  assign head_dy = command[27:19];
  assign head_mask = command[31:0];
  assign head_time = command[55:32];

  // pick the lowest slot still to be read out
  assign lowest = closing & (~closing + 32'd1);

  always_comb begin
    lowest_slot = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (lowest[i]) begin
        lowest_slot = lowest_slot | 5'(i);
      end
    end
  end

  // The record merges hold the words of the slot they updated last. An
  // update of that slot adds to them and needs no port A sweep; any other
  // survivor is first read into them by a fill sweep. A merge that absorbs
  // the held slot translates the held words while the fill replaces them.
  assign survivor_held = held_valid && head_slot == held_slot;
  assign absorbed_held = held_valid && head_absorbed == held_slot;
  assign merge_fill = !survivor_held && !absorbed_held;

  // decide what starts in this cycle
  assign run_ready = step_wait <= 5'd1 && update_wait <= RUN_ADD && (survivor_held || fetch_wait == '0);
  assign merge_ready = step_wait <= 5'd3 && update_wait <= add_offset && fetch_wait == '0;
  assign add_offset = merge_fill ? FILL_ADD : MERGE_ADD;

  // Start the next readout a cycle after the transform takes the object. The
  // transform reads words 2 to 6 five cycles after its handshake, the cycle
  // in which a readout started at the handshake would replace word 2.
  assign buffer_free = !buffer_claimed;
  assign start_run = command_valid && closing == '0 && head_type == 2'd0 && run_ready;
  assign start_merge = command_valid && closing == '0 && head_type == 2'd1 && merge_ready;
  assign start_line = command_valid && closing == '0 && head_type[1];
  assign start_readout = closing != '0 && fetch_wait == '0 && readout_settled && buffer_free;

  // A port A readout waits until the last update has written its words. A
  // readout of the held slot takes each word from the held words a cycle
  // after the last update has added it, so it may start three cycles sooner.
  assign readout_settled = settle_wait == '0 || (readout_held && settle_wait <= 5'd3);
  assign command_pop = start_run || start_merge || start_line;

  // track which slots hold a record
  assign written_slot = written[head_slot];
  assign written_absorbed = written[head_absorbed];
  assign written_readout = (written & lowest) != '0;

  always_comb begin
    written_next = written;
    if (start_run) begin
      written_next[head_slot] = 1'b1;
    end
    if (start_merge) begin
      written_next[head_absorbed] = 1'b0;
      written_next[head_slot] = written_slot | written_absorbed;
    end
    if (start_readout) begin
      written_next = written_next & ~lowest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (stream_reset) begin
      written <= '0;
    end else begin
      written <= written_next;
    end
  end

  // hold the close mask of the line end being read out
  always_comb begin
    closing_next = closing;
    if (start_line) begin
      closing_next = head_mask;
    end else if (start_readout) begin
      closing_next = closing & ~lowest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= '0;
    end else if (stream_reset) begin
      closing <= '0;
    end else begin
      closing <= closing_next;
    end
  end

  // Flag a cycle ahead whether the held slot is the lowest to be read out,
  // that is, whether it closes and no lower slot does. The flag keeps the
  // lowest-bit carry chain out of the readout start.
  assign held_mask_next = (start_run || start_merge) ? 32'd1 << head_slot : held_mask;
  assign below_held_next = (start_run || start_merge) ? (32'd1 << head_slot) - 32'd1 : below_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_held <= 1'b0;
    end else if (stream_reset) begin
      readout_held <= 1'b0;
    end else begin
      readout_held <= (closing_next & held_mask_next) != '0 && (closing_next & below_held_next) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_line) begin
      close_time <= head_time;
    end
  end

  // Count down the cycles until port A, the next step 0 and the next update
  // are free, and until the last update has written its words. Steps of two
  // operations are at least seven apart, and eight behind a fill.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_slot <= '0;
      held_mask <= '0;
      below_held <= '0;
      fetch_wait <= '0;
      step_wait <= '0;
      update_wait <= '0;
      settle_wait <= '0;
    end else if (stream_reset) begin
      held_valid <= 1'b0;
      held_mask <= '0;
      fetch_wait <= '0;
      step_wait <= '0;
      update_wait <= '0;
      settle_wait <= '0;
    end else begin
      if (start_run || start_merge) begin
        held_valid <= 1'b1;
        held_slot <= head_slot;
        held_mask <= held_mask_next;
        below_held <= below_held_next;
      end

      if (start_merge) begin
        fetch_wait <= merge_fill ? 5'd13 : 5'd6;
      end else if ((start_run && !survivor_held) || start_readout) begin
        fetch_wait <= 5'd6;
      end else if (fetch_wait != '0) begin
        fetch_wait <= fetch_wait - 5'd1;
      end

      if (start_run) begin
        step_wait <= 5'd7;
        update_wait <= RUN_ADD + 5'd7;
        settle_wait <= RUN_ADD;
      end else if (start_merge) begin
        step_wait <= merge_fill ? 5'd10 : 5'd9;
        update_wait <= add_offset + 5'd6;
        settle_wait <= add_offset;
      end else begin
        if (step_wait != '0) begin
          step_wait <= step_wait - 5'd1;
        end
        if (update_wait != '0) begin
          update_wait <= update_wait - 5'd1;
        end
        if (settle_wait != '0) begin
          settle_wait <= settle_wait - 5'd1;
        end
      end
    end
  end

  // Stage the translation parameters at the start. They take over at step
  // 0, as the previous operation may still be in its steps 7 to 10.
  always_ff @(posedge clk) begin
    if (start_run || start_merge) begin
      staged_run <= start_run;
      staged_shift_x <= start_run ? 9'd0 - {1'b0, head_ox} : head_dx;
      staged_shift_y <= start_run ? {1'b0, head_y} : head_dy;
      staged_origin <= {head_oy, head_ox};
    end
    if (step[0]) begin
      translate_run <= staged_run;
      shift_x <= staged_shift_x;
      shift_y <= staged_shift_y;
      translate_origin <= staged_origin;
    end
  end

  assign step_run = step[0] ? staged_run : translate_run;

  // A run translates from the cycle after its start. A merge translates
  // its absorbed words as they arrive from port A or from the held words.
  assign step[0] = run_started || (add_valid && (add_kind == SOURCE || add_held) && add_word == 3'd0);
  assign step[10:1] = step_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_started <= 1'b0;
      step_shift <= '0;
    end else if (stream_reset) begin
      run_started <= 1'b0;
      step_shift <= '0;
    end else begin
      run_started <= start_run;
      step_shift <= step[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (step[7]) begin
      origin <= translate_origin;
    end
  end

  // release the run entry once its words are in the record merges
  assign run_pop = step[4] && translate_run;

  // queue the fill of a merge survivor behind the absorbed words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_queued <= 1'b0;
    end else if (stream_reset) begin
      fill_queued <= 1'b0;
    end else if (start_merge && merge_fill) begin
      fill_queued <= 1'b1;
    end else if (read_valid && read_word == LAST_WORD) begin
      fill_queued <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_merge) begin
      fill_slot <= head_slot;
    end
  end

  // sweep words 0 to 6 on port A, one per cycle
  always_comb begin
    next_valid = 1'b1;
    next_kind = read_kind;
    next_slot = read_slot;
    next_word = read_word + 3'd1;
    next_keep = read_keep;
    next_held = read_held;
    next_direct = read_direct;
    if (!read_valid || read_word == LAST_WORD) begin
      next_word = 3'd0;
      next_held = 1'b0;
      next_direct = 1'b0;
      if (fill_queued) begin
        next_kind = FILL;
        next_slot = fill_slot;
      end else if (start_merge && absorbed_held) begin
        next_kind = FILL;
        next_slot = head_slot;
        next_keep = written_absorbed;
        next_held = 1'b1;
      end else if (start_merge) begin
        next_kind = SOURCE;
        next_slot = head_absorbed;
        next_keep = written_absorbed;
      end else if (start_run && !survivor_held) begin
        next_kind = FILL;
        next_slot = head_slot;
      end else if (start_readout) begin
        next_kind = READOUT;
        next_slot = lowest_slot;
        next_keep = written_readout;
        next_direct = readout_held;
      end else begin
        next_valid = 1'b0;
      end
    end
  end

  // read the held slot's readout from the held words, not from port A
  assign next_read = next_valid && !next_direct;
  assign read_request = next_read;
  assign read_address = {next_slot, next_word};

  // follow each read through the macro and the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      add_valid <= 1'b0;
    end else if (stream_reset) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      read_valid <= next_valid;
      data_valid <= read_valid;
      add_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_kind <= next_kind;
    read_slot <= next_slot;
    read_word <= next_word;
    read_keep <= next_keep;
    read_held <= next_held;
    data_held <= read_held;
    add_held <= data_held;
    read_direct <= next_direct;
    data_direct <= read_direct;
    add_direct <= data_direct;
    data_kind <= read_kind;
    data_slot <= read_slot;
    data_word <= read_word;
    data_keep <= read_keep;
    add_kind <= data_kind;
    add_slot <= data_slot;
    add_word <= data_word;
  end

  // Decide a cycle early whether a read word counts, because it masks the
  // stored word of every record merge.
  always_ff @(posedge clk) begin
    fetch_keep <= data_keep;
    source_held <= data_valid && (data_held || data_direct);
  end

  assign fill_load = add_valid && add_kind == FILL;
  assign fill_word = add_word;

  // queue the update of a run or merge survivor
  assign pending_start = pending_valid && pending_delay == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_delay <= '0;
    end else if (stream_reset) begin
      pending_valid <= 1'b0;
      pending_delay <= '0;
    end else if (start_run) begin
      pending_valid <= 1'b1;
      pending_delay <= 4'(RUN_ADD - 5'd2);
    end else if (start_merge) begin
      pending_valid <= 1'b1;
      pending_delay <= 4'(add_offset - 5'd2);
    end else if (pending_start) begin
      pending_valid <= 1'b0;
    end else if (pending_valid) begin
      pending_delay <= pending_delay - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_run || start_merge) begin
      pending_slot <= head_slot;
      pending_run <= start_run;
      pending_keep <= written_slot;
    end
  end

  // Add words 0 to 7 of a run, or 0 to 6 of a merge, to the held words and
  // write each sum on port B. Word 7 of a run takes the origin alone.
  assign update_last = update_word == (update_run ? 3'd7 : 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (stream_reset) begin
      update_valid <= 1'b0;
    end else if (pending_start) begin
      update_valid <= 1'b1;
    end else if (update_last) begin
      update_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_start) begin
      update_slot <= pending_slot;
      update_run <= pending_run;
      update_word <= '0;
      update_keep <= pending_keep;
    end else begin
      update_word <= update_word + 3'd1;
      if (update_word == 3'd6) begin
        update_keep <= 1'b0;
      end
    end
  end

  assign update_write = update_valid;
  assign update_address = {update_slot, update_word};

  // load the readout buffer
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      word_load[k] = add_valid && add_kind == READOUT && add_word == 3'(k);
    end
  end

  always_comb begin
    tag_last_y = '0;
    for (int i = 0; i < 32; i++) begin
      tag_last_y = tag_last_y | (slot_last_y[8*i +: 8] & {8{lowest[i]}});
    end
  end

  assign readout_last = add_valid && add_kind == READOUT && add_word == LAST_WORD;
  assign tag_load = start_readout;
  assign tag_abort = (slot_abort & lowest) != '0;
  assign tag_t_close = close_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_claimed <= 1'b0;
      readout_done <= 1'b0;
      readout_slot <= '0;
    end else if (stream_reset) begin
      buffer_claimed <= 1'b0;
      readout_done <= 1'b0;
      readout_slot <= '0;
    end else begin
      if (start_readout) begin
        buffer_claimed <= 1'b1;
      end else if (ro_valid && ro_ready) begin
        buffer_claimed <= 1'b0;
      end
      readout_done <= readout_last;
      if (readout_last) begin
        readout_slot <= add_slot;
      end
    end
  end

  // Check at every read of a record that no write to the same word is queued
  // or in flight. A fill reads its survivor ahead of that survivor's own
  // update, by design, and no other update of that slot can be in flight.
  // A readout of the held words is checked where it takes each word: the
  // last update must have added that word already, and no other slot's
  // update may replace the held words before the readout ends.
  assign read_meets_write = (read_kind != FILL && pending_valid && pending_slot == read_slot)
                         || (read_kind != FILL && update_valid && update_slot == read_slot && update_word <= read_word)
                         || (write_valid && write_address == {read_slot, read_word});
  assign held_meets_update = update_valid && (update_slot != add_slot || update_word <= add_word);

  always_ff @(posedge clk) begin
    write_valid <= update_write;
    write_address <= update_address;
  end

  always_ff @(posedge clk) begin
    if (!stream_reset) begin
      if (read_valid && !read_direct) begin
        no_read_after_write: assert (!read_meets_write);
      end
      if (closing != '0) begin
        held_flag_exact: assert (readout_held == ((held_mask & lowest) != '0));
      end
      if (start_readout && readout_held) begin
        held_readout_of_held_slot: assert (held_valid && held_slot == lowest_slot);
      end
      if (add_valid && add_direct) begin
        held_readout_after_update: assert (!held_meets_update);
      end
      if (start_run) begin
        run_entry_present: assert (run_valid);
      end
      if (start_run || start_merge) begin
        one_pending_update: assert (!pending_valid || pending_start);
      end
      if (pending_start) begin
        update_free_for_pending: assert (!update_valid || update_last);
      end
      if (fetch_wait == '0) begin
        port_free_when_counted: assert (!read_valid || read_word == LAST_WORD);
      end
    end
  end

endmodule
