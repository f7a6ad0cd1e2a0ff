// Object slot table
module slot_table
  import funchal_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  stream_reset,
  input  logic                  scan_en,

  input  logic                  allocate,
  input  logic [4:0]            allocate_slot,
  input  logic [7:0]            allocate_column,
  input  logic [7:0]            allocate_line,
  input  logic                  absorb,
  input  logic [4:0]            absorb_slot,
  input  logic                  adopt,
  input  logic [4:0]            adopt_slot,
  input  logic                  line_release,
  output logic [SLOTS-1:0]      free_slots,

  input  logic                  run_end,
  input  logic                  merge,
  input  logic [4:0]            survivor,
  input  logic [4:0]            absorbed,
  input  logic [7:0]            run_first,
  input  logic [7:0]            run_last,
  input  logic                  run_cont,
  input  logic                  run_tainted,
  input  logic [7:0]            line,
  input  logic                  line_close,
  output logic [SLOTS-1:0]      close_mask,
  output logic [7:0]            survivor_ox,
  output logic [7:0]            survivor_oy,
  output logic [7:0]            absorbed_ox,
  output logic [7:0]            absorbed_oy,
  output logic [SLOTS-1:0]      abort_flags,

  input  logic [SLOTS-1:0]      lost_set,
  input  logic                  stale_set,
  input  logic [4:0]            stale_set_slot,
  input  logic                  stale_clear,
  input  logic [4:0]            stale_clear_slot,
  input  logic                  readout_done,
  input  logic [4:0]            readout_slot,
  output logic [SLOTS-1:0]      slot_abort,
  output logic [SLOTS*8-1:0]    slot_last_y,
  output logic                  inc_oversize,
  output logic                  inc_lost
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LIVE = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;
  localparam logic [1:0] RETIRED = 2'd3;
  localparam logic [7:0] SPAN = 8'(MAX_SIZE);

  // geometry word: origin x, origin y, left, right, top, last y
  typedef struct packed {
    logic [7:0] origin_x;
    logic [7:0] origin_y;
    logic [7:0] left;
    logic [7:0] right;
    logic [7:0] top;
    logic [7:0] last_y;
  } geometry_t;

  geometry_t geometry [SLOTS];
  logic [SLOTS-1:0] seen;
  logic [SLOTS-1:0] cont;
  logic [SLOTS-1:0] oversize;
  logic [SLOTS-1:0] lost;

  geometry_t own;
  logic [7:0] other_left;
  logic [7:0] other_right;
  logic [7:0] other_top;
  geometry_t allocated_geometry;
  geometry_t updated_geometry;
  logic other_beyond_left;
  logic run_beyond_left;
  logic run_left_of_other;
  logic other_beyond_right;
  logic run_beyond_right;
  logic run_right_of_other;
  logic [7:0] own_height;
  logic [7:0] other_height;
  logic too_wide;
  logic update;
  logic updated_seen;
  logic updated_cont;
  logic updated_oversize;
  logic updated_lost;

  // true when a box from left to right is wider than the limit
  function automatic logic spans(input logic [7:0] left, input logic [7:0] right);
    return {1'b0, right} >= {1'b0, left} + 9'(SPAN);
  endfunction

  // look up the survivor and the absorbed object
  assign own = geometry[survivor];
  assign survivor_ox = own.origin_x;
  assign survivor_oy = own.origin_y;
  assign absorbed_ox = geometry[absorbed].origin_x;
  assign absorbed_oy = geometry[absorbed].origin_y;
  assign other_left = geometry[absorbed].left;
  assign other_right = geometry[absorbed].right;
  assign other_top = geometry[absorbed].top;

  // compare every pair of box edges at once
  assign other_beyond_left = other_left < own.left;
  assign run_beyond_left = run_first < own.left;
  assign run_left_of_other = run_first < other_left;
  assign other_beyond_right = other_right > own.right;
  assign run_beyond_right = run_last > own.right;
  assign run_right_of_other = run_last > other_right;

  // compare tops as heights above the current line, because line numbers wrap
  assign own_height = line - own.top;
  assign other_height = line - other_top;

  // unite the boxes. A merge always falls on a line on which the survivor
  // also ends a run, so last_y is rewritten at every update.
  always_comb begin
    updated_geometry = own;
    if (run_end && run_beyond_left && !(merge && !run_left_of_other)) begin
      updated_geometry.left = run_first;
    end else if (merge && other_beyond_left) begin
      updated_geometry.left = other_left;
    end
    if (run_end && run_beyond_right && !(merge && !run_right_of_other)) begin
      updated_geometry.right = run_last;
    end else if (merge && other_beyond_right) begin
      updated_geometry.right = other_right;
    end
    if (merge && other_height > own_height) begin
      updated_geometry.top = other_top;
    end
    updated_geometry.last_y = line - own.origin_y;
  end

  // check the edges of different parts pairwise. A part that is not yet
  // oversize is narrower than the limit by itself.
  assign too_wide = (run_end && spans(run_first, run_last))
                 || (run_end && spans(own.left, run_last))
                 || (run_end && spans(run_first, own.right))
                 || (merge && spans(own.left, other_right))
                 || (merge && spans(other_left, own.right))
                 || (run_end && merge && spans(other_left, run_last))
                 || (run_end && merge && spans(run_first, other_right));

  // unite the flags
  assign update = run_end || merge;
  assign updated_seen = seen[survivor] || run_end || (merge && seen[absorbed]);
  assign updated_cont = cont[survivor] || (run_end && run_cont) || (merge && cont[absorbed]);
  assign updated_lost = lost[survivor] || (merge && lost[absorbed]) || (run_end && run_tainted);
  assign updated_oversize = oversize[survivor]
                         || (merge && oversize[absorbed])
                         || too_wide
                         || own_height >= SPAN
                         || (merge && other_height >= SPAN);

  // start a new object at its first pixel
  assign allocated_geometry = '{
    origin_x: allocate_column,
    origin_y: allocate_line,
    left: allocate_column,
    right: allocate_column,
    top: allocate_line,
    last_y: 8'd0
  };

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [1:0] state;
    logic releasable;
    logic seen_bit;
    logic cont_bit;
    logic oversize_bit;
    logic lost_bit;
    logic stale_bit;
    logic allocated;
    logic retired;
    logic updated;
    logic closing;
    logic read_out;
    logic geometry_load;
    logic gated_clk;
    geometry_t stored;

    assign allocated = allocate && allocate_slot == 5'(slot);
    assign retired = (absorb && absorb_slot == 5'(slot)) || (adopt && adopt_slot == 5'(slot));
    assign updated = update && survivor == 5'(slot);
    assign closing = line_close && state == LIVE && !(seen[slot] && cont[slot]);
    assign read_out = readout_done && readout_slot == 5'(slot);

    // load the geometry word through its own clock gate
    assign geometry_load = allocated || updated;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(geometry_load),
      .test_enable(scan_en),
      .gclk(gated_clk)
    );

    // share one data bus, as allocation and update never fall in one cycle
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= allocate ? allocated_geometry : updated_geometry;
      end
    end

    // step through free, live, closed and retired
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= FREE;
        releasable <= 1'b0;
      end else if (stream_reset) begin
        state <= FREE;
        releasable <= 1'b0;
      end else if (allocated) begin
        state <= LIVE;
        releasable <= 1'b0;
      end else if (retired) begin
        state <= RETIRED;
        releasable <= 1'b0;
      end else if (closing) begin
        state <= CLOSED;
        releasable <= 1'b0;
      end else if (line_release && releasable) begin
        state <= FREE;
        releasable <= 1'b0;
      end else if (line_release && state == RETIRED) begin
        releasable <= 1'b1;
      end else if (read_out && state == CLOSED) begin
        releasable <= 1'b1;
      end
    end

    // Keep a slot stale from a dropped merge of its object until a readout or
    // a queued merge clears its record words.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stale_bit <= 1'b0;
      end else if (stream_reset) begin
        stale_bit <= 1'b0;
      end else if (stale_set && stale_set_slot == 5'(slot)) begin
        stale_bit <= 1'b1;
      end else if ((stale_clear && stale_clear_slot == 5'(slot)) || read_out) begin
        stale_bit <= 1'b0;
      end
    end

    // keep the object flags, and mark an object lost that takes a stale slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seen_bit <= 1'b0;
        cont_bit <= 1'b0;
        oversize_bit <= 1'b0;
        lost_bit <= 1'b0;
      end else if (stream_reset || allocated) begin
        seen_bit <= 1'b0;
        cont_bit <= 1'b0;
        oversize_bit <= 1'b0;
        lost_bit <= !stream_reset && stale_bit;
      end else begin
        if (line_close) begin
          seen_bit <= 1'b0;
          cont_bit <= 1'b0;
        end else if (updated) begin
          seen_bit <= updated_seen;
          cont_bit <= updated_cont;
        end
        if (updated) begin
          oversize_bit <= updated_oversize;
        end
        lost_bit <= (updated ? updated_lost : lost_bit) || lost_set[slot];
      end
    end

    assign seen[slot] = seen_bit;
    assign cont[slot] = cont_bit;
    assign oversize[slot] = oversize_bit;
    assign lost[slot] = lost_bit;
    assign geometry[slot] = stored;
    assign free_slots[slot] = state == FREE;
    assign close_mask[slot] = closing;
    assign slot_last_y[8*slot +: 8] = stored.last_y;

    // check that no closing slot is joined on the next line
    always_comb begin
      assert (!(retired && closing));
    end

    // check that only an absorbed slot is marked stale
    always_ff @(posedge clk) begin
      if (!stream_reset && stale_set && stale_set_slot == 5'(slot)) begin
        stale_only_retired: assert (state == RETIRED);
      end
    end
  end

  assign abort_flags = oversize | lost;

  // check that a run start never meets an update
  always_comb begin
    assert (!(allocate && update));
  end

  // report aborted objects as they are read out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_abort <= '0;
      inc_oversize <= 1'b0;
      inc_lost <= 1'b0;
    end else begin
      slot_abort <= oversize | lost;
      inc_oversize <= !stream_reset && readout_done && oversize[readout_slot];
      inc_lost <= !stream_reset && readout_done && !oversize[readout_slot] && lost[readout_slot];
    end
  end

endmodule
