// Pixel capture and clock-domain FIFO
module pixel_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic [31:0] pix_data,
  input  logic        pix_lval,
  input  logic        pix_dval,
  input  logic        stream_reset,
  output logic        stream_busy,
  output logic        px_valid,
  output logic [7:0]  px_col,
  output logic [31:0] px_data,
  output logic        px_line_end,
  output logic        px_line_damaged,
  output logic [7:0]  line_count,
  output logic [7:0]  lines_since_reset,
  output logic        pixel_error
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_MARKED_START = 2'd3;

  // FIFO storage, written in the pixel domain
  logic [33:0] fifo_word [16];
  logic [4:0]  write_ptr;
  logic [4:0]  write_gray;
  logic [4:0]  read_ptr;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_core;
  logic [4:0]  read_gray_pix;

  // hold request towards the pixel domain and its acknowledge
  logic request_core;
  logic hold_pix;
  logic hold_ack_core;

  // Keep the request until the pixel domain has acknowledged it, so that a reset set and
  // cleared while pix_clk is stopped still clears the FIFO before the core leaves reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_core <= 1'b0;
    end else begin
      request_core <= stream_reset | (request_core & ~hold_ack_core);
    end
  end

  sync_2ff u_hold_sync (
    .clk(pix_clk),
    .rst_n(pix_rst_n),
    .d(request_core),
    .q(hold_pix)
  );

  sync_2ff u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(hold_pix),
    .q(hold_ack_core)
  );

  assign stream_busy = request_core | hold_ack_core;

  // capture beside the pads
  logic [31:0] data_q;
  logic        lval_q;
  logic        dval_q;
  logic        lval_prev;

  always_ff @(posedge pix_clk) begin
    data_q <= pix_data;
  end

  // line valid starts high so that a line already running at reset release is skipped
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      lval_q <= 1'b1;
      dval_q <= 1'b0;
      lval_prev <= 1'b1;
    end else begin
      lval_q <= pix_lval;
      dval_q <= pix_dval;
      lval_prev <= lval_q;
    end
  end

  // pixel-domain line tracking
  logic       taking;
  logic       storing;
  logic       skipped;
  logic       end_owed;
  logic       owed_damaged;
  logic [8:0] pixel_count;
  logic       line_fault;
  logic       error_toggle;
  logic       line_rise;
  logic       taking_now;
  logic       line_fall;
  logic       fifo_full;
  logic       pixel_seen;
  logic       store_start;
  logic       store_pixel;
  logic       drop_pixel;
  logic       store_end;
  logic       store_owed;
  logic       put;
  logic [33:0] put_word;

  assign line_rise = lval_q & ~lval_prev;
  assign taking_now = taking | line_rise;
  assign line_fall = taking & ~lval_q;
  assign fifo_full = (write_gray == {~read_gray_pix[4:3], read_gray_pix[2:0]});
  assign pixel_seen = taking_now & lval_q & dval_q;

  // A line is stored from its first pixel or not at all, and stops at the first pixel that finds
  // the FIFO full, so that no pixel lands in another column. Its end marker then goes in as soon
  // as there is room, marked damaged.
  assign store_start = pixel_seen & (pixel_count == 9'd0) & ~fifo_full & ~end_owed;
  assign store_pixel = pixel_seen & (pixel_count != 9'd0) & (pixel_count < 9'd256) & storing & ~fifo_full;
  assign drop_pixel = pixel_seen & (pixel_count != 9'd0) & (pixel_count < 9'd256) & storing & fifo_full;
  assign store_end = line_fall & storing & ~fifo_full;
  assign store_owed = end_owed & ~fifo_full;
  assign put = store_start | store_pixel | store_end | store_owed;

  always_comb begin
    if (store_owed) begin
      put_word = {KIND_END, 31'd0, owed_damaged};
    end else if (store_end) begin
      put_word = {KIND_END, 32'd0};
    end else if (store_start) begin
      put_word = {skipped ? KIND_MARKED_START : KIND_START, data_q};
    end else begin
      put_word = {KIND_PIXEL, data_q};
    end
  end

  always_ff @(posedge pix_clk) begin
    if (put) begin
      fifo_word[write_ptr[3:0]] <= put_word;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      taking <= 1'b0;
      storing <= 1'b0;
      skipped <= 1'b0;
      end_owed <= 1'b0;
      owed_damaged <= 1'b0;
      pixel_count <= 9'd0;
      line_fault <= 1'b0;
      error_toggle <= 1'b0;
      write_ptr <= 5'd0;
      write_gray <= 5'd0;
    end else if (hold_pix) begin
      taking <= 1'b0;
      storing <= 1'b0;
      skipped <= 1'b0;
      end_owed <= 1'b0;
      owed_damaged <= 1'b0;
      pixel_count <= 9'd0;
      line_fault <= 1'b0;
      write_ptr <= 5'd0;
      write_gray <= 5'd0;
    end else begin
      // start a line on the rising edge of line valid
      if (line_rise) begin
        taking <= 1'b1;
      end

      // count every pixel of the line, stored or not
      if (pixel_seen) begin
        if (pixel_count != 9'd511) begin
          pixel_count <= pixel_count + 9'd1;
        end
        if ((pixel_count >= 9'd256) | ((pixel_count == 9'd0) & ~store_start) | ((pixel_count != 9'd0) & ~storing)) begin
          line_fault <= 1'b1;
        end
      end

      // take the line whole, or drop it whole and mark the next line stored
      if (store_start) begin
        storing <= 1'b1;
        skipped <= 1'b0;
      end else if (pixel_seen & (pixel_count == 9'd0)) begin
        skipped <= 1'b1;
      end

      // cut the line at the first pixel that finds the FIFO full
      if (drop_pixel) begin
        storing <= 1'b0;
        line_fault <= 1'b1;
        end_owed <= 1'b1;
        owed_damaged <= 1'b1;
      end

      if (put) begin
        write_ptr <= write_ptr + 5'd1;
        write_gray <= (write_ptr + 5'd1) ^ ((write_ptr + 5'd1) >> 1);
      end

      if (store_owed) begin
        end_owed <= 1'b0;
      end

      // close the line and report a faulty one once
      if (line_fall) begin
        taking <= 1'b0;
        storing <= 1'b0;
        pixel_count <= 9'd0;
        line_fault <= 1'b0;
        if (storing & fifo_full) begin
          end_owed <= 1'b1;
          owed_damaged <= 1'b0;
        end
        if (line_fault | (pixel_count < 9'd256)) begin
          error_toggle <= ~error_toggle;
        end
      end
    end
  end

  // pointer crossings
  sync_2ff #(.WIDTH(5)) u_write_gray_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_gray),
    .q(write_gray_core)
  );

  sync_2ff #(.WIDTH(5)) u_read_gray_sync (
    .clk(pix_clk),
    .rst_n(pix_rst_n),
    .d(read_gray),
    .q(read_gray_pix)
  );

  logic error_toggle_core;
  logic error_toggle_seen;

  sync_2ff u_error_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(error_toggle),
    .q(error_toggle_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_toggle_seen <= 1'b0;
      pixel_error <= 1'b0;
    end else begin
      error_toggle_seen <= error_toggle_core;
      pixel_error <= (error_toggle_core != error_toggle_seen) & ~stream_busy;
    end
  end

  // core-side line engine
  logic        fifo_empty;
  logic [33:0] head_word;
  logic [1:0]  head_kind;
  logic        in_line;
  logic        padding;
  logic        end_pending;
  logic [7:0]  column;
  logic        pop;
  logic        emit;
  logic [31:0] emit_data;
  logic        start_padding;
  logic        line_damaged;

  assign fifo_empty = (read_gray == write_gray_core);
  assign head_word = fifo_word[read_ptr[3:0]];
  assign head_kind = head_word[33:32];

  always_comb begin
    pop = 1'b0;
    emit = 1'b0;
    emit_data = head_word[31:0];
    start_padding = 1'b0;
    if (end_pending) begin
      pop = 1'b0;
    end else if (padding) begin
      emit = 1'b1;
      emit_data = 32'd0;
    end else if (!fifo_empty) begin
      case (head_kind)
        KIND_START, KIND_MARKED_START: begin
          if (in_line) begin
            start_padding = 1'b1;
          end else begin
            pop = 1'b1;
            emit = 1'b1;
          end
        end
        KIND_END: begin
          pop = 1'b1;
          start_padding = in_line;
        end
        default: begin
          pop = 1'b1;
          emit = in_line;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= 5'd0;
      read_gray <= 5'd0;
      in_line <= 1'b0;
      padding <= 1'b0;
      end_pending <= 1'b0;
      column <= 8'd0;
      px_valid <= 1'b0;
      px_col <= 8'd0;
      px_line_end <= 1'b0;
      px_line_damaged <= 1'b0;
      line_damaged <= 1'b0;
      line_count <= 8'd0;
      lines_since_reset <= 8'd0;
    end else if (stream_busy) begin
      read_ptr <= 5'd0;
      read_gray <= 5'd0;
      in_line <= 1'b0;
      padding <= 1'b0;
      end_pending <= 1'b0;
      column <= 8'd0;
      px_valid <= 1'b0;
      px_col <= 8'd0;
      px_line_end <= 1'b0;
      px_line_damaged <= 1'b0;
      line_damaged <= 1'b0;
      line_count <= 8'd0;
      lines_since_reset <= 8'd0;
    end else begin
      px_valid <= emit;
      px_col <= column;
      px_line_end <= end_pending;
      px_line_damaged <= end_pending & line_damaged;

      // a line is damaged when pixels were dropped from it or lines dropped whole ahead of it
      if (pop && !in_line && head_kind != KIND_END && head_kind != KIND_PIXEL) begin
        line_damaged <= (head_kind == KIND_MARKED_START);
      end else if (start_padding && (head_kind != KIND_END || head_word[0])) begin
        line_damaged <= 1'b1;
      end

      if (pop) begin
        read_ptr <= read_ptr + 5'd1;
        read_gray <= (read_ptr + 5'd1) ^ ((read_ptr + 5'd1) >> 1);
      end

      if (start_padding) begin
        padding <= 1'b1;
      end

      // one idle cycle after column 255 ends the line
      if (emit) begin
        column <= column + 8'd1;
        in_line <= (column != 8'd255);
        if (column == 8'd255) begin
          padding <= 1'b0;
          end_pending <= 1'b1;
        end
      end

      if (end_pending) begin
        end_pending <= 1'b0;
        line_count <= line_count + 8'd1;
        if (lines_since_reset != 8'd255) begin
          lines_since_reset <= lines_since_reset + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    px_data <= emit_data;
  end

endmodule
