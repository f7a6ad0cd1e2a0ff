// Command issue to the record merge
module command_issue
  import funchal_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stream_reset,

  input  logic             run_end,
  input  logic             labelled,
  input  logic [4:0]       label,
  input  logic [8:0]       run_n,
  input  logic [7:0]       line,
  input  logic             merge,
  input  logic [4:0]       absorbed,
  input  logic             line_end,
  input  logic [SLOTS-1:0] close_mask,
  input  logic [23:0]      close_time,
  input  logic [7:0]       survivor_ox,
  input  logic [7:0]       survivor_oy,
  input  logic [7:0]       absorbed_ox,
  input  logic [7:0]       absorbed_oy,
  input  logic [SLOTS-1:0] abort_flags,
  output logic [4:0]       check_label,
  input  logic [4:0]       check_root,
  output logic [SLOTS-1:0] lost_set,
  output logic             stale_set,
  output logic [4:0]       stale_set_slot,
  output logic             stale_clear,
  output logic [4:0]       stale_clear_slot,
  output logic             entry_load,
  output logic             entry_add,

  output logic             cmd_valid,
  output logic [1:0]       cmd_type,
  output logic [4:0]       cmd_slot,
  output logic [4:0]       cmd_absorbed,
  output logic [7:0]       cmd_ox,
  output logic [7:0]       cmd_oy,
  output logic [7:0]       cmd_y,
  output logic [8:0]       cmd_dx,
  output logic [8:0]       cmd_dy,
  output logic [31:0]      cmd_close_mask,
  output logic [23:0]      cmd_time,
  output logic [8:0]       cmd_n,
  input  logic [4:0]       cmd_free,
  input  logic [2:0]       run_free
);

  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] MERGE = 2'd1;
  localparam logic [1:0] LINE_END = 2'd2;
  localparam int DEPTH = 4;

  typedef struct packed {
    logic       line_end;
    logic [4:0] survivor;
    logic [4:0] absorbed;
    logic [8:0] dx;
    logic [8:0] dy;
  } order_t;

  logic pending;
  logic [4:0] pending_label;
  logic [7:0] pending_ox;
  logic [7:0] pending_oy;
  logic [7:0] pending_y;
  logic [8:0] pending_n;

  order_t orders [DEPTH];
  order_t head;
  order_t incoming;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] count;
  logic line_end_waiting;
  logic [31:0] waiting_mask;
  logic [23:0] waiting_time;

  logic moved;
  logic [4:0] entry_label;
  logic command_room;
  logic run_room;
  logic flush;
  logic flush_send;
  logic flush_lost;
  logic new_entry;
  logic load;
  logic add;
  logic head_valid;
  logic head_send;
  logic head_lost;
  logic pop;
  logic push_room;
  logic push_merge;
  logic merge_lost;
  logic line_end_join;
  logic push_line_end;
  logic [7:0] origin_dy;

  // count the command just presented against the free entries
  assign command_room = cmd_free > {4'd0, cmd_valid};
  assign run_room = run_free > {2'd0, cmd_valid && cmd_type == RUN};

  // Queue the line entry before another label or the line end. A merge
  // leaves it pending, and moves it to the survivor when it absorbs the
  // entry's object, because a record does not depend on the order of its
  // updates.
  assign moved = merge && absorbed == pending_label;
  assign entry_label = moved ? label : pending_label;
  assign flush = pending && (line_end || (run_end && labelled && label != entry_label));
  assign flush_send = flush && !abort_flags[pending_label] && command_room && run_room;
  assign flush_lost = flush && !abort_flags[pending_label] && !(command_room && run_room);

  // start or extend the line entry
  assign new_entry = run_end && labelled;
  assign load = new_entry && (flush || !pending);
  assign add = new_entry && !load;

  // send merges and line ends in order in the cycles a flush leaves free
  assign head = orders[read_pointer];
  assign head_valid = count != 3'd0;
  assign head_send = head_valid && !flush && command_room;
  assign head_lost = head_valid && !flush && !head.line_end && !command_room;
  assign pop = head_send || head_lost;

  assign push_room = count != 3'(DEPTH) || pop;
  assign push_merge = merge && push_room;
  assign merge_lost = merge && !push_room;
  assign line_end_join = line_end && line_end_waiting;
  assign push_line_end = line_end && !line_end_waiting;

  assign origin_dy = absorbed_oy - survivor_oy;
  assign incoming = '{
    line_end: line_end,
    survivor: label,
    absorbed: absorbed,
    dx: {1'b0, absorbed_ox} - {1'b0, survivor_ox},
    dy: {origin_dy[7], origin_dy}
  };

  // mark the root of a dropped entry or merge lost
  assign check_label = flush ? pending_label : head.survivor;

  always_comb begin
    lost_set = '0;
    if (flush_lost || head_lost) begin
      lost_set[check_root] = 1'b1;
    end
    if (merge_lost) begin
      lost_set[label] = 1'b1;
    end
  end

  // Mark the absorbed slot stale when its merge is dropped, and clean when
  // the merge is queued. The marks go through a register, as the slot is not
  // allocated again before two line ends. A merge is dropped at the push only
  // when nothing pops, so the two never fall in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_set <= 1'b0;
      stale_set_slot <= '0;
      stale_clear <= 1'b0;
      stale_clear_slot <= '0;
    end else if (stream_reset) begin
      stale_set <= 1'b0;
      stale_clear <= 1'b0;
    end else begin
      stale_set <= merge_lost || head_lost;
      stale_set_slot <= merge_lost ? absorbed : head.absorbed;
      stale_clear <= head_send && !head.line_end;
      stale_clear_slot <= head.absorbed;
    end
  end

  // keep the line entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_label <= '0;
      pending_ox <= '0;
      pending_oy <= '0;
      pending_y <= '0;
      pending_n <= '0;
    end else if (stream_reset) begin
      pending <= 1'b0;
    end else begin
      pending <= load || add || (pending && !flush);
      if (load || moved) begin
        pending_label <= label;
        pending_ox <= survivor_ox;
        pending_oy <= survivor_oy;
        pending_y <= line - survivor_oy;
      end
      if (load) begin
        pending_n <= run_n;
      end else if (add) begin
        pending_n <= pending_n + run_n;
      end
    end
  end

  // hold merges and line ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else if (stream_reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push_merge || push_line_end) begin
        write_pointer <= write_pointer + 2'd1;
      end
      count <= count + 3'(push_merge || push_line_end) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_merge || push_line_end) begin
      orders[write_pointer] <= incoming;
    end
  end

  // join a line end to one still waiting, keeping the older time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_end_waiting <= 1'b0;
      waiting_mask <= '0;
      waiting_time <= '0;
    end else if (stream_reset) begin
      line_end_waiting <= 1'b0;
      waiting_mask <= '0;
    end else begin
      if (push_line_end) begin
        line_end_waiting <= 1'b1;
        waiting_mask <= close_mask;
        waiting_time <= close_time;
      end else if (head_send && head.line_end) begin
        line_end_waiting <= 1'b0;
      end
      if (line_end_join) begin
        waiting_mask <= waiting_mask | close_mask;
      end
    end
  end

  assign cmd_close_mask = waiting_mask;
  assign cmd_time = waiting_time;

  // present one command per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_type <= RUN;
      cmd_slot <= '0;
      cmd_absorbed <= '0;
      cmd_ox <= '0;
      cmd_oy <= '0;
      cmd_y <= '0;
      cmd_dx <= '0;
      cmd_dy <= '0;
      cmd_n <= '0;
      entry_load <= 1'b0;
      entry_add <= 1'b0;
    end else if (stream_reset) begin
      cmd_valid <= 1'b0;
      entry_load <= 1'b0;
      entry_add <= 1'b0;
    end else begin
      cmd_valid <= flush_send || head_send;
      entry_load <= load;
      entry_add <= add;
      if (flush_send) begin
        cmd_type <= RUN;
        cmd_slot <= pending_label;
        cmd_ox <= pending_ox;
        cmd_oy <= pending_oy;
        cmd_y <= pending_y;
        cmd_n <= pending_n;
      end else if (head_send) begin
        cmd_type <= head.line_end ? LINE_END : MERGE;
        cmd_slot <= head.survivor;
        cmd_absorbed <= head.absorbed;
        cmd_dx <= head.dx;
        cmd_dy <= head.dy;
      end
    end
  end

  // check the room for a line end, as the queue only fills behind a waiting one
  always_comb begin
    assert (!push_line_end || push_room);
  end

  // check that a slot is never left stale and cleaned in one cycle
  always_comb begin
    assert (!(stale_set && stale_clear));
  end

endmodule
