// Host registers and counters
module register_file (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            read_toggle,
  input  logic            end_toggle,
  input  logic            frame_write,
  input  logic [6:0]      frame_addr,
  input  logic [31:0]     frame_data,
  output logic            read_ack,
  output logic [31:0]     read_data,
  output logic [1:0]      cfg_trigger,
  output logic [1:0]      cfg_default_action,
  output logic [1:0]      cfg_abort_action,
  output logic [11:0]     cfg_offset,
  output logic [3:0]      cfg_k,
  output logic [7:0]      cfg_learn_lines,
  output logic [3:0]      cfg_clear_shift,
  output logic [3:0]      cfg_mask_shift,
  output logic [23:0]     cfg_flight,
  output logic [9:0]      cfg_line_time,
  output logic [31:0]     gate_enable,
  output logic [32*9-1:0] gate_header,
  input  logic [31:0]     gate_in_use,
  input  logic            bist_clear_gates,
  output logic            control_reset,
  output logic            host_req,
  output logic            host_write,
  output logic [6:0]      host_addr,
  output logic [63:0]     host_wdata,
  input  logic            host_ack,
  input  logic [63:0]     host_rdata,
  input  logic            inc_closed,
  input  logic            inc_decision,
  input  logic            inc_oversize,
  input  logic            inc_lost,
  input  logic            inc_slot_overflow,
  input  logic            inc_sched_overflow,
  input  logic            inc_deadline_abort,
  input  logic            inc_pixel_error,
  input  logic            bist_done,
  input  logic            bist_fail,
  input  logic [11:0]     bist_fail_bits,
  input  logic            stream_busy,
  input  logic            learning
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_THRESHOLD = 7'h03;
  localparam logic [6:0] ADDR_BACKGROUND = 7'h04;
  localparam logic [6:0] ADDR_FLIGHT = 7'h05;
  localparam logic [6:0] ADDR_LINE_TIME = 7'h06;
  localparam logic [6:0] ADDR_GATE_ENABLE = 7'h07;
  localparam logic [6:0] ADDR_GATE_ADDR = 7'h08;
  localparam logic [6:0] ADDR_GATE_DATA_HI = 7'h09;
  localparam logic [6:0] ADDR_GATE_DATA_LO = 7'h0A;
  localparam logic [6:0] ADDR_BIST_FAIL = 7'h18;
  localparam logic [31:0] CHIP_ID = 32'h46534445;

  // requests from the SPI domain
  logic read_sync;
  logic end_sync;
  logic read_seen;
  logic end_seen;
  logic end_served;
  logic read_pending;
  logic end_pending;

  sync_2ff #(.WIDTH(2)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({end_toggle, read_toggle}),
    .q({end_sync, read_sync})
  );

  // Capture the frame's header and data in the core domain as soon as a
  // synchronized toggle shows them held still, and decode only the copies.
  // The SPI-side registers then reach no logic of this domain but these flops.
  logic        read_arrived;
  logic        end_arrived;
  logic        request_write;
  logic [6:0]  request_addr;
  logic [31:0] request_data;
  logic        request_clk;

  assign read_arrived = (read_sync != read_seen);
  assign end_arrived = (end_sync != end_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
      end_seen <= 1'b0;
      request_write <= 1'b0;
      request_addr <= 7'd0;
    end else begin
      read_seen <= read_sync;
      end_seen <= end_sync;
      if (read_arrived || end_arrived) begin
        request_write <= frame_write;
        request_addr <= frame_addr;
      end
    end
  end

  // take write data only at a frame end, since they shift during a read
  clock_gate u_cg_request (.clk(clk), .enable(end_arrived), .test_enable(scan_en), .gclk(request_clk));

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_data <= 32'd0;
    end else begin
      request_data <= frame_data;
    end
  end

  assign read_pending = (read_seen != read_ack);
  assign end_pending = (end_seen != end_served);

  // A finished frame is served before a pending read, so a write is seen by
  // the next frame. A gate table access blocks both until it is acknowledged.
  logic serve_end;
  logic serve_read;
  logic write_strobe;
  logic commit_read;

  assign serve_end = end_pending & ~host_req;
  assign serve_read = read_pending & ~end_pending & ~host_req;
  assign write_strobe = serve_end & request_write;
  assign commit_read = serve_end & ~request_write;

  // address decode
  logic       counter_addr;
  logic       header_addr;
  logic [4:0] word_gate;
  logic [4:0] header_gate;
  logic       word_locked;
  logic       header_locked;

  logic [7:0]  control;
  logic [15:0] threshold;
  logic [15:0] background;
  logic        write_refused;
  logic [6:0]  gate_addr;
  logic [31:0] gate_data_hi;
  logic [31:0] word_hold;

  assign counter_addr = (request_addr[6:3] == 4'b0010);
  assign header_addr = (request_addr[6:5] == 2'b01);
  assign word_gate = gate_addr[6:2];
  assign header_gate = request_addr[4:0];
  assign word_locked = gate_enable[word_gate] | gate_in_use[word_gate];
  assign header_locked = gate_enable[header_gate] | gate_in_use[header_gate];

  // configuration fields
  assign control_reset = control[0] | control[1];
  assign cfg_trigger = control[3:2];
  assign cfg_default_action = control[5:4];
  assign cfg_abort_action = control[7:6];
  assign cfg_offset = threshold[11:0];
  assign cfg_k = threshold[15:12];
  assign cfg_learn_lines = background[7:0];
  assign cfg_clear_shift = background[11:8];
  assign cfg_mask_shift = background[15:12];

  // the gate table sees the word register pair at the current address
  assign host_addr = gate_addr;
  assign host_wdata = {gate_data_hi, word_hold};

  // write strobes
  logic write_control;
  logic write_threshold;
  logic write_background;
  logic write_flight;
  logic write_line_time;
  logic write_enable;
  logic write_addr;
  logic write_hi;
  logic write_word;
  logic write_header;
  logic clear_refused;
  logic host_done;
  logic take_word;
  logic finish_read;

  assign write_control = write_strobe && (request_addr == ADDR_CONTROL);
  assign write_threshold = write_strobe && (request_addr == ADDR_THRESHOLD);
  assign write_background = write_strobe && (request_addr == ADDR_BACKGROUND);
  assign write_flight = write_strobe && (request_addr == ADDR_FLIGHT);
  assign write_line_time = write_strobe && (request_addr == ADDR_LINE_TIME);
  assign write_enable = write_strobe && (request_addr == ADDR_GATE_ENABLE);
  assign write_addr = write_strobe && (request_addr == ADDR_GATE_ADDR);
  assign write_hi = write_strobe && (request_addr == ADDR_GATE_DATA_HI);
  assign write_word = write_strobe && (request_addr == ADDR_GATE_DATA_LO);
  assign write_header = write_strobe && header_addr;
  assign clear_refused = write_strobe && (request_addr == ADDR_STATUS) && request_data[2];
  assign host_done = host_req && host_ack;
  assign take_word = write_word && !word_locked;
  assign finish_read = commit_read && (request_addr == ADDR_GATE_DATA_LO);

  // handshake, gate table requests and small fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ack <= 1'b0;
      end_served <= 1'b0;
      host_req <= 1'b0;
      host_write <= 1'b0;
      control <= 8'hC0;
      cfg_line_time <= 10'h12D;
      write_refused <= 1'b0;
      gate_addr <= 7'd0;
    end else begin
      if (serve_end) begin
        end_served <= end_seen;
      end

      if (write_control) begin
        control <= request_data[7:0];
      end

      if (write_line_time) begin
        cfg_line_time <= request_data[9:0];
      end

      // refusals are sticky until a write of 1 to bit 2 of STATUS
      if ((write_word && word_locked) || (write_header && header_locked)) begin
        write_refused <= 1'b1;
      end else if (clear_refused) begin
        write_refused <= 1'b0;
      end

      // a word access advances GATE_ADDR whether or not it was refused
      if (write_addr) begin
        gate_addr <= request_data[6:0];
      end else if ((write_word && word_locked) || finish_read || (host_done && host_write)) begin
        gate_addr <= gate_addr + 7'd1;
      end

      if (take_word) begin
        host_req <= 1'b1;
        host_write <= 1'b1;
      end else if (serve_read && (request_addr == ADDR_GATE_DATA_LO)) begin
        host_req <= 1'b1;
        host_write <= 1'b0;
      end else if (host_done) begin
        host_req <= 1'b0;
      end

      if ((serve_read && (request_addr != ADDR_GATE_DATA_LO)) || (host_done && !host_write)) begin
        read_ack <= read_seen;
      end
    end
  end

  // wide registers sit behind clock gates
  logic threshold_clk;
  logic background_clk;
  logic flight_clk;
  logic enable_clk;
  logic hi_clk;
  logic hold_clk;
  logic read_clk;
  logic load_read;

  assign load_read = (serve_read && (request_addr != ADDR_GATE_DATA_LO)) || (host_done && !host_write);

  clock_gate u_cg_threshold (.clk(clk), .enable(write_threshold), .test_enable(scan_en), .gclk(threshold_clk));
  clock_gate u_cg_background (.clk(clk), .enable(write_background), .test_enable(scan_en), .gclk(background_clk));
  clock_gate u_cg_flight (.clk(clk), .enable(write_flight), .test_enable(scan_en), .gclk(flight_clk));
  clock_gate u_cg_enable (.clk(clk), .enable(write_enable | bist_clear_gates), .test_enable(scan_en), .gclk(enable_clk));
  clock_gate u_cg_hi (.clk(clk), .enable(write_hi | finish_read), .test_enable(scan_en), .gclk(hi_clk));
  clock_gate u_cg_hold (.clk(clk), .enable(take_word | (host_done & ~host_write)), .test_enable(scan_en), .gclk(hold_clk));
  clock_gate u_cg_read (.clk(clk), .enable(load_read), .test_enable(scan_en), .gclk(read_clk));

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'hC040;
    end else begin
      threshold <= request_data[15:0];
    end
  end

  always_ff @(posedge background_clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= 16'h8420;
    end else begin
      background <= request_data[15:0];
    end
  end

  always_ff @(posedge flight_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_flight <= 24'h004000;
    end else begin
      cfg_flight <= request_data[23:0];
    end
  end

  // BIST entry clears every enable, ahead of a host write
  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 32'd0;
    end else begin
      gate_enable <= bist_clear_gates ? 32'd0 : request_data;
    end
  end

  always_ff @(posedge hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_data_hi <= 32'd0;
    end else begin
      gate_data_hi <= finish_read ? word_hold : request_data;
    end
  end

  // word_hold keeps the low half of a word being written, or the high half
  // of a word just read until its frame ends, so an aborted read of
  // GATE_DATA_LO leaves GATE_DATA_HI and GATE_ADDR untouched
  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_hold <= 32'd0;
    end else begin
      word_hold <= take_word ? request_data : host_rdata[63:32];
    end
  end

  // gate headers
  for (genvar g = 0; g < 32; g++) begin : g_header
    logic       header_clk;
    logic [8:0] header;

    clock_gate u_cg_header (
      .clk(clk),
      .enable(write_header && !header_locked && (header_gate == 5'(g))),
      .test_enable(scan_en),
      .gclk(header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
      if (!rst_n) begin
        header <= 9'd0;
      end else begin
        header <= request_data[8:0];
      end
    end

    assign gate_header[9*g +: 9] = header;
  end

  // counters
  logic [7:0]  counter_inc;
  logic [31:0] counter [8];

  assign counter_inc = {inc_pixel_error, inc_deadline_abort, inc_sched_overflow, inc_slot_overflow,
                        inc_lost, inc_oversize, inc_decision, inc_closed};

  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic        clear;
    logic        count_clk;
    logic [31:0] count;

    assign clear = write_strobe && counter_addr && (request_addr[2:0] == 3'(i));

    clock_gate u_cg_counter (
      .clk(clk),
      .enable(clear | (counter_inc[i] & (count != 32'hFFFFFFFF))),
      .test_enable(scan_en),
      .gclk(count_clk)
    );

    // a clear in the same cycle as an increment wins
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 32'd0;
      end else if (clear) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

  // read value of the frame's address
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (request_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CONTROL: read_value = {24'd0, control};
      ADDR_STATUS: read_value = {27'd0, learning, stream_busy, write_refused, bist_fail, bist_done};
      ADDR_THRESHOLD: read_value = {16'd0, threshold};
      ADDR_BACKGROUND: read_value = {16'd0, background};
      ADDR_FLIGHT: read_value = {8'd0, cfg_flight};
      ADDR_LINE_TIME: read_value = {22'd0, cfg_line_time};
      ADDR_GATE_ENABLE: read_value = gate_enable;
      ADDR_GATE_ADDR: read_value = {25'd0, gate_addr};
      ADDR_GATE_DATA_HI: read_value = gate_data_hi;
      ADDR_BIST_FAIL: read_value = {20'd0, bist_fail_bits};
      default: begin
        if (counter_addr) begin
          read_value = counter[request_addr[2:0]];
        end else if (header_addr) begin
          read_value = {23'd0, gate_header[9*header_gate +: 9]};
        end
      end
    endcase
  end

  // read data stay put until the next read is served
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= host_done ? host_rdata[31:0] : read_value;
    end
  end

endmodule
