// Funchal-SDE core
module funchal_core #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        dec_clk,
  input  logic        dec_rst_n,
  input  logic        dec_phase,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_en,
  input  logic [31:0] pix_data,
  input  logic        pix_lval,
  input  logic        pix_dval,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        dec_valid,
  output logic [7:0]  dec_data,
  output logic        bist_done,
  output logic        bist_fail
);

  // configuration
  logic [1:0]      cfg_trigger;
  logic [1:0]      cfg_default_action;
  logic [1:0]      cfg_abort_action;
  logic [11:0]     cfg_offset;
  logic [3:0]      cfg_k;
  logic [7:0]      cfg_learn_lines;
  logic [3:0]      cfg_clear_shift;
  logic [3:0]      cfg_mask_shift;
  logic [23:0]     cfg_flight;
  logic [9:0]      cfg_line_time;
  logic [31:0]     gate_enable;
  logic [32*9-1:0] gate_header;
  logic [31:0]     gate_in_use;
  logic            control_reset;

  // gate table host access
  logic        host_req;
  logic        host_write;
  logic [6:0]  host_addr;
  logic [63:0] host_wdata;
  logic        host_ack;
  logic [63:0] host_rdata;

  // counter events
  logic inc_closed;
  logic inc_decision;
  logic inc_oversize;
  logic inc_lost;
  logic inc_slot_overflow;
  logic inc_sched_overflow;
  logic inc_deadline_abort;
  logic pixel_error;

  // BIST control
  logic        func_en;
  logic        bist_hold;
  logic        bist_clear_gates;
  logic [11:0] bist_fail_bits;

  // stream reset
  logic stream_request;
  logic stream_busy;
  logic stream_reset;

  assign stream_request = (control_reset | bist_hold) & ~test_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_reset <= 1'b0;
    end else begin
      stream_reset <= (control_reset | bist_hold | stream_busy) & ~test_mode;
    end
  end

  // cycle count
  logic [23:0] now;

  cycle_counter u_cycle_counter (
    .clk(clk),
    .rst_n(rst_n),
    .now(now)
  );

  // pixel port
  logic        px_valid;
  logic [7:0]  px_col;
  logic [31:0] px_data;
  logic        px_line_end;
  logic        px_line_damaged;
  logic        line_damaged;
  logic [7:0]  line_count;
  logic [7:0]  lines_since_reset;

  pixel_in u_pixel_in (
    .clk(clk),
    .rst_n(rst_n),
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .pix_data(pix_data),
    .pix_lval(pix_lval),
    .pix_dval(pix_dval),
    .stream_reset(stream_request),
    .stream_busy(stream_busy),
    .px_valid(px_valid),
    .px_col(px_col),
    .px_data(px_data),
    .px_line_end(px_line_end),
    .px_line_damaged(px_line_damaged),
    .line_count(line_count),
    .lines_since_reset(lines_since_reset),
    .pixel_error(pixel_error)
  );

  // hold the last line's damage flag until the labeller takes it at that line's end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_damaged <= 1'b0;
    end else if (px_line_end) begin
      line_damaged <= px_line_damaged;
    end
  end

  // learning flag for STATUS
  logic learning;
  logic learn_short;

  assign learn_short = (cfg_learn_lines < 8'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learning <= 1'b1;
    end else begin
      learning <= (lines_since_reset < (learn_short ? 8'd16 : cfg_learn_lines));
    end
  end

  // BIST bundles
  logic        bg_stats_bist_en;
  logic        bg_stats_bist_port;
  logic        bg_stats_bist_men;
  logic        bg_stats_bist_wen;
  logic        bg_stats_bist_ren;
  logic [7:0]  bg_stats_bist_addr;
  logic [31:0] bg_stats_bist_din;
  logic [31:0] bg_stats_bist_dout;
  logic [31:0] bg_stats_bist_dout_b;
  logic        bg_mask_bist_en;
  logic        bg_mask_bist_port;
  logic        bg_mask_bist_men;
  logic        bg_mask_bist_wen;
  logic        bg_mask_bist_ren;
  logic [7:0]  bg_mask_bist_addr;
  logic [31:0] bg_mask_bist_din;
  logic [31:0] bg_mask_bist_dout;
  logic [31:0] bg_mask_bist_dout_b;
  logic        dl_bist_en [4];
  logic        dl_bist_men [4];
  logic        dl_bist_wen [4];
  logic        dl_bist_ren [4];
  logic [8:0]  dl_bist_addr [4];
  logic [63:0] dl_bist_din [4];
  logic [63:0] dl_bist_dout [4];
  logic        record_bist_en [4];
  logic        record_bist_port [4];
  logic        record_bist_men [4];
  logic        record_bist_wen [4];
  logic        record_bist_ren [4];
  logic [7:0]  record_bist_addr [4];
  logic [31:0] record_bist_din [4];
  logic [31:0] record_bist_dout [4];
  logic [31:0] record_bist_dout_b [4];
  logic        gate_table_bist_en [2];
  logic        gate_table_bist_men [2];
  logic        gate_table_bist_wen [2];
  logic        gate_table_bist_ren [2];
  logic [5:0]  gate_table_bist_addr [2];
  logic [63:0] gate_table_bist_din [2];
  logic [63:0] gate_table_bist_dout [2];

  // threshold
  logic th_valid;
  logic [7:0] th_col;
  logic th_line_end;
  logic th_mask;

  threshold u_threshold (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .px_valid(px_valid),
    .px_col(px_col),
    .px_data(px_data),
    .px_line_end(px_line_end),
    .lines_since_reset(lines_since_reset),
    .cfg_trigger(cfg_trigger),
    .cfg_offset(cfg_offset),
    .cfg_k(cfg_k),
    .cfg_learn_lines(cfg_learn_lines),
    .cfg_clear_shift(cfg_clear_shift),
    .cfg_mask_shift(cfg_mask_shift),
    .th_valid(th_valid),
    .th_col(th_col),
    .th_line_end(th_line_end),
    .th_mask(th_mask),
    .func_en(func_en),
    .bg_stats_bist_en(bg_stats_bist_en),
    .bg_stats_bist_port(bg_stats_bist_port),
    .bg_stats_bist_men(bg_stats_bist_men),
    .bg_stats_bist_wen(bg_stats_bist_wen),
    .bg_stats_bist_ren(bg_stats_bist_ren),
    .bg_stats_bist_addr(bg_stats_bist_addr),
    .bg_stats_bist_din(bg_stats_bist_din),
    .bg_stats_bist_dout(bg_stats_bist_dout),
    .bg_stats_bist_dout_b(bg_stats_bist_dout_b)
  );

  // delay lines
  logic [31:0] dl_codes;

  delay_line u_delay_line0 (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .px_valid(px_valid),
    .px_col(px_col),
    .px_code(px_data[7:0]),
    .px_line_end(px_line_end),
    .line_count(line_count),
    .dl_code(dl_codes[7:0]),
    .func_en(func_en),
    .dl_bist_en(dl_bist_en[0]),
    .dl_bist_men(dl_bist_men[0]),
    .dl_bist_wen(dl_bist_wen[0]),
    .dl_bist_ren(dl_bist_ren[0]),
    .dl_bist_addr(dl_bist_addr[0]),
    .dl_bist_din(dl_bist_din[0]),
    .dl_bist_dout(dl_bist_dout[0])
  );

  delay_line u_delay_line1 (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .px_valid(px_valid),
    .px_col(px_col),
    .px_code(px_data[15:8]),
    .px_line_end(px_line_end),
    .line_count(line_count),
    .dl_code(dl_codes[15:8]),
    .func_en(func_en),
    .dl_bist_en(dl_bist_en[1]),
    .dl_bist_men(dl_bist_men[1]),
    .dl_bist_wen(dl_bist_wen[1]),
    .dl_bist_ren(dl_bist_ren[1]),
    .dl_bist_addr(dl_bist_addr[1]),
    .dl_bist_din(dl_bist_din[1]),
    .dl_bist_dout(dl_bist_dout[1])
  );

  delay_line u_delay_line2 (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .px_valid(px_valid),
    .px_col(px_col),
    .px_code(px_data[23:16]),
    .px_line_end(px_line_end),
    .line_count(line_count),
    .dl_code(dl_codes[23:16]),
    .func_en(func_en),
    .dl_bist_en(dl_bist_en[2]),
    .dl_bist_men(dl_bist_men[2]),
    .dl_bist_wen(dl_bist_wen[2]),
    .dl_bist_ren(dl_bist_ren[2]),
    .dl_bist_addr(dl_bist_addr[2]),
    .dl_bist_din(dl_bist_din[2]),
    .dl_bist_dout(dl_bist_dout[2])
  );

  delay_line u_delay_line3 (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .px_valid(px_valid),
    .px_col(px_col),
    .px_code(px_data[31:24]),
    .px_line_end(px_line_end),
    .line_count(line_count),
    .dl_code(dl_codes[31:24]),
    .func_en(func_en),
    .dl_bist_en(dl_bist_en[3]),
    .dl_bist_men(dl_bist_men[3]),
    .dl_bist_wen(dl_bist_wen[3]),
    .dl_bist_ren(dl_bist_ren[3]),
    .dl_bist_addr(dl_bist_addr[3]),
    .dl_bist_din(dl_bist_din[3]),
    .dl_bist_dout(dl_bist_dout[3])
  );

  // labeller to record merge
  logic            cmd_valid;
  logic [1:0]      cmd_type;
  logic [4:0]      cmd_slot;
  logic [4:0]      cmd_absorbed;
  logic [7:0]      cmd_ox;
  logic [7:0]      cmd_oy;
  logic [7:0]      cmd_y;
  logic [8:0]      cmd_dx;
  logic [8:0]      cmd_dy;
  logic [31:0]     cmd_close_mask;
  logic [23:0]     cmd_time;
  logic [8:0]      cmd_n;
  logic [4*20-1:0] cmd_s0;
  logic [4*32-1:0] cmd_s1;
  logic [4*32-1:0] cmd_s2;
  logic [4:0]      cmd_free;
  logic [2:0]      run_free;
  logic [31:0]     slot_abort;
  logic [32*8-1:0] slot_last_y;
  logic            readout_done;
  logic [4:0]      readout_slot;

  labeller u_labeller (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .scan_en(scan_en),
    .th_valid(th_valid),
    .th_col(th_col),
    .th_line_end(th_line_end),
    .th_mask(th_mask),
    .line_damaged(line_damaged),
    .dl_codes(dl_codes),
    .line_count(line_count),
    .lines_since_reset(lines_since_reset),
    .now(now),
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
    .cmd_s0(cmd_s0),
    .cmd_s1(cmd_s1),
    .cmd_s2(cmd_s2),
    .cmd_free(cmd_free),
    .run_free(run_free),
    .slot_abort(slot_abort),
    .slot_last_y(slot_last_y),
    .readout_done(readout_done),
    .readout_slot(readout_slot),
    .inc_oversize(inc_oversize),
    .inc_lost(inc_lost),
    .inc_slot_overflow(inc_slot_overflow),
    .func_en(func_en),
    .bg_mask_bist_en(bg_mask_bist_en),
    .bg_mask_bist_port(bg_mask_bist_port),
    .bg_mask_bist_men(bg_mask_bist_men),
    .bg_mask_bist_wen(bg_mask_bist_wen),
    .bg_mask_bist_ren(bg_mask_bist_ren),
    .bg_mask_bist_addr(bg_mask_bist_addr),
    .bg_mask_bist_din(bg_mask_bist_din),
    .bg_mask_bist_dout(bg_mask_bist_dout),
    .bg_mask_bist_dout_b(bg_mask_bist_dout_b)
  );

  // record merge to back end
  logic        ro_valid;
  logic        ro_ready;
  logic [31:0] ro_n;
  logic [31:0] ro_s;
  logic [31:0] ro_sx;
  logic [31:0] ro_sy;
  logic [31:0] ro_sxx;
  logic [31:0] ro_syy;
  logic [31:0] ro_sxy;
  logic [95:0] ro_sv;
  logic        ro_abort;
  logic [7:0]  ro_last_y;
  logic [23:0] ro_t_close;

  record_group u_record_group (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .scan_en(scan_en),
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
    .cmd_s0(cmd_s0),
    .cmd_s1(cmd_s1),
    .cmd_s2(cmd_s2),
    .cmd_free(cmd_free),
    .run_free(run_free),
    .slot_abort(slot_abort),
    .slot_last_y(slot_last_y),
    .readout_done(readout_done),
    .readout_slot(readout_slot),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .ro_n(ro_n),
    .ro_s(ro_s),
    .ro_sx(ro_sx),
    .ro_sy(ro_sy),
    .ro_sxx(ro_sxx),
    .ro_syy(ro_syy),
    .ro_sxy(ro_sxy),
    .ro_sv(ro_sv),
    .ro_abort(ro_abort),
    .ro_last_y(ro_last_y),
    .ro_t_close(ro_t_close),
    .func_en(func_en),
    .record0_bist_en(record_bist_en[0]),
    .record0_bist_port(record_bist_port[0]),
    .record0_bist_men(record_bist_men[0]),
    .record0_bist_wen(record_bist_wen[0]),
    .record0_bist_ren(record_bist_ren[0]),
    .record0_bist_addr(record_bist_addr[0]),
    .record0_bist_din(record_bist_din[0]),
    .record0_bist_dout(record_bist_dout[0]),
    .record0_bist_dout_b(record_bist_dout_b[0]),
    .record1_bist_en(record_bist_en[1]),
    .record1_bist_port(record_bist_port[1]),
    .record1_bist_men(record_bist_men[1]),
    .record1_bist_wen(record_bist_wen[1]),
    .record1_bist_ren(record_bist_ren[1]),
    .record1_bist_addr(record_bist_addr[1]),
    .record1_bist_din(record_bist_din[1]),
    .record1_bist_dout(record_bist_dout[1]),
    .record1_bist_dout_b(record_bist_dout_b[1]),
    .record2_bist_en(record_bist_en[2]),
    .record2_bist_port(record_bist_port[2]),
    .record2_bist_men(record_bist_men[2]),
    .record2_bist_wen(record_bist_wen[2]),
    .record2_bist_ren(record_bist_ren[2]),
    .record2_bist_addr(record_bist_addr[2]),
    .record2_bist_din(record_bist_din[2]),
    .record2_bist_dout(record_bist_dout[2]),
    .record2_bist_dout_b(record_bist_dout_b[2]),
    .record3_bist_en(record_bist_en[3]),
    .record3_bist_port(record_bist_port[3]),
    .record3_bist_men(record_bist_men[3]),
    .record3_bist_wen(record_bist_wen[3]),
    .record3_bist_ren(record_bist_ren[3]),
    .record3_bist_addr(record_bist_addr[3]),
    .record3_bist_din(record_bist_din[3]),
    .record3_bist_dout(record_bist_dout[3]),
    .record3_bist_dout_b(record_bist_dout_b[3])
  );

  // transform, scheduler, gates and decision port
  backend #(
    .LANES(LANES)
  ) u_backend (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .scan_en(scan_en),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .ro_n(ro_n),
    .ro_s(ro_s),
    .ro_sx(ro_sx),
    .ro_sy(ro_sy),
    .ro_sxx(ro_sxx),
    .ro_syy(ro_syy),
    .ro_sxy(ro_sxy),
    .ro_sv(ro_sv),
    .ro_abort(ro_abort),
    .ro_last_y(ro_last_y),
    .ro_t_close(ro_t_close),
    .cfg_flight(cfg_flight),
    .cfg_line_time(cfg_line_time),
    .cfg_default_action(cfg_default_action),
    .cfg_abort_action(cfg_abort_action),
    .gate_enable(gate_enable),
    .gate_header(gate_header),
    .gate_in_use(gate_in_use),
    .host_req(host_req),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .now(now),
    .dec_clk(dec_clk),
    .dec_rst_n(dec_rst_n),
    .dec_phase(dec_phase),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .inc_closed(inc_closed),
    .inc_decision(inc_decision),
    .inc_sched_overflow(inc_sched_overflow),
    .inc_deadline_abort(inc_deadline_abort),
    .func_en(func_en),
    .gate_table0_bist_en(gate_table_bist_en[0]),
    .gate_table0_bist_men(gate_table_bist_men[0]),
    .gate_table0_bist_wen(gate_table_bist_wen[0]),
    .gate_table0_bist_ren(gate_table_bist_ren[0]),
    .gate_table0_bist_addr(gate_table_bist_addr[0]),
    .gate_table0_bist_din(gate_table_bist_din[0]),
    .gate_table0_bist_dout(gate_table_bist_dout[0]),
    .gate_table1_bist_en(gate_table_bist_en[1]),
    .gate_table1_bist_men(gate_table_bist_men[1]),
    .gate_table1_bist_wen(gate_table_bist_wen[1]),
    .gate_table1_bist_ren(gate_table_bist_ren[1]),
    .gate_table1_bist_addr(gate_table_bist_addr[1]),
    .gate_table1_bist_din(gate_table_bist_din[1]),
    .gate_table1_bist_dout(gate_table_bist_dout[1])
  );

  // host interface
  logic        read_toggle;
  logic        end_toggle;
  logic        frame_write;
  logic [6:0]  frame_addr;
  logic [31:0] frame_data;
  logic        read_ack;
  logic [31:0] read_data;

  spi_slave u_spi_slave (
    .spi_clk(spi_clk),
    .spi_rst_n(spi_rst_n),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .read_toggle(read_toggle),
    .end_toggle(end_toggle),
    .frame_write(frame_write),
    .frame_addr(frame_addr),
    .frame_data(frame_data),
    .read_ack(read_ack),
    .read_data(read_data)
  );

  register_file u_register_file (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_toggle(read_toggle),
    .end_toggle(end_toggle),
    .frame_write(frame_write),
    .frame_addr(frame_addr),
    .frame_data(frame_data),
    .read_ack(read_ack),
    .read_data(read_data),
    .cfg_trigger(cfg_trigger),
    .cfg_default_action(cfg_default_action),
    .cfg_abort_action(cfg_abort_action),
    .cfg_offset(cfg_offset),
    .cfg_k(cfg_k),
    .cfg_learn_lines(cfg_learn_lines),
    .cfg_clear_shift(cfg_clear_shift),
    .cfg_mask_shift(cfg_mask_shift),
    .cfg_flight(cfg_flight),
    .cfg_line_time(cfg_line_time),
    .gate_enable(gate_enable),
    .gate_header(gate_header),
    .gate_in_use(gate_in_use),
    .bist_clear_gates(bist_clear_gates),
    .control_reset(control_reset),
    .host_req(host_req),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .inc_closed(inc_closed),
    .inc_decision(inc_decision),
    .inc_oversize(inc_oversize),
    .inc_lost(inc_lost),
    .inc_slot_overflow(inc_slot_overflow),
    .inc_sched_overflow(inc_sched_overflow),
    .inc_deadline_abort(inc_deadline_abort),
    .inc_pixel_error(pixel_error),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_bits(bist_fail_bits),
    .stream_busy(stream_reset),
    .learning(learning)
  );

  // memory BIST
  mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .bist_en_pad(bist_en),
    .bist_hold(bist_hold),
    .bist_clear_gates(bist_clear_gates),
    .func_en(func_en),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_bits(bist_fail_bits),
    .bg_stats_bist_en(bg_stats_bist_en),
    .bg_stats_bist_port(bg_stats_bist_port),
    .bg_stats_bist_men(bg_stats_bist_men),
    .bg_stats_bist_wen(bg_stats_bist_wen),
    .bg_stats_bist_ren(bg_stats_bist_ren),
    .bg_stats_bist_addr(bg_stats_bist_addr),
    .bg_stats_bist_din(bg_stats_bist_din),
    .bg_stats_bist_dout(bg_stats_bist_dout),
    .bg_stats_bist_dout_b(bg_stats_bist_dout_b),
    .bg_mask_bist_en(bg_mask_bist_en),
    .bg_mask_bist_port(bg_mask_bist_port),
    .bg_mask_bist_men(bg_mask_bist_men),
    .bg_mask_bist_wen(bg_mask_bist_wen),
    .bg_mask_bist_ren(bg_mask_bist_ren),
    .bg_mask_bist_addr(bg_mask_bist_addr),
    .bg_mask_bist_din(bg_mask_bist_din),
    .bg_mask_bist_dout(bg_mask_bist_dout),
    .bg_mask_bist_dout_b(bg_mask_bist_dout_b),
    .dl0_bist_en(dl_bist_en[0]),
    .dl0_bist_men(dl_bist_men[0]),
    .dl0_bist_wen(dl_bist_wen[0]),
    .dl0_bist_ren(dl_bist_ren[0]),
    .dl0_bist_addr(dl_bist_addr[0]),
    .dl0_bist_din(dl_bist_din[0]),
    .dl0_bist_dout(dl_bist_dout[0]),
    .dl1_bist_en(dl_bist_en[1]),
    .dl1_bist_men(dl_bist_men[1]),
    .dl1_bist_wen(dl_bist_wen[1]),
    .dl1_bist_ren(dl_bist_ren[1]),
    .dl1_bist_addr(dl_bist_addr[1]),
    .dl1_bist_din(dl_bist_din[1]),
    .dl1_bist_dout(dl_bist_dout[1]),
    .dl2_bist_en(dl_bist_en[2]),
    .dl2_bist_men(dl_bist_men[2]),
    .dl2_bist_wen(dl_bist_wen[2]),
    .dl2_bist_ren(dl_bist_ren[2]),
    .dl2_bist_addr(dl_bist_addr[2]),
    .dl2_bist_din(dl_bist_din[2]),
    .dl2_bist_dout(dl_bist_dout[2]),
    .dl3_bist_en(dl_bist_en[3]),
    .dl3_bist_men(dl_bist_men[3]),
    .dl3_bist_wen(dl_bist_wen[3]),
    .dl3_bist_ren(dl_bist_ren[3]),
    .dl3_bist_addr(dl_bist_addr[3]),
    .dl3_bist_din(dl_bist_din[3]),
    .dl3_bist_dout(dl_bist_dout[3]),
    .record0_bist_en(record_bist_en[0]),
    .record0_bist_port(record_bist_port[0]),
    .record0_bist_men(record_bist_men[0]),
    .record0_bist_wen(record_bist_wen[0]),
    .record0_bist_ren(record_bist_ren[0]),
    .record0_bist_addr(record_bist_addr[0]),
    .record0_bist_din(record_bist_din[0]),
    .record0_bist_dout(record_bist_dout[0]),
    .record0_bist_dout_b(record_bist_dout_b[0]),
    .record1_bist_en(record_bist_en[1]),
    .record1_bist_port(record_bist_port[1]),
    .record1_bist_men(record_bist_men[1]),
    .record1_bist_wen(record_bist_wen[1]),
    .record1_bist_ren(record_bist_ren[1]),
    .record1_bist_addr(record_bist_addr[1]),
    .record1_bist_din(record_bist_din[1]),
    .record1_bist_dout(record_bist_dout[1]),
    .record1_bist_dout_b(record_bist_dout_b[1]),
    .record2_bist_en(record_bist_en[2]),
    .record2_bist_port(record_bist_port[2]),
    .record2_bist_men(record_bist_men[2]),
    .record2_bist_wen(record_bist_wen[2]),
    .record2_bist_ren(record_bist_ren[2]),
    .record2_bist_addr(record_bist_addr[2]),
    .record2_bist_din(record_bist_din[2]),
    .record2_bist_dout(record_bist_dout[2]),
    .record2_bist_dout_b(record_bist_dout_b[2]),
    .record3_bist_en(record_bist_en[3]),
    .record3_bist_port(record_bist_port[3]),
    .record3_bist_men(record_bist_men[3]),
    .record3_bist_wen(record_bist_wen[3]),
    .record3_bist_ren(record_bist_ren[3]),
    .record3_bist_addr(record_bist_addr[3]),
    .record3_bist_din(record_bist_din[3]),
    .record3_bist_dout(record_bist_dout[3]),
    .record3_bist_dout_b(record_bist_dout_b[3]),
    .gate_table0_bist_en(gate_table_bist_en[0]),
    .gate_table0_bist_men(gate_table_bist_men[0]),
    .gate_table0_bist_wen(gate_table_bist_wen[0]),
    .gate_table0_bist_ren(gate_table_bist_ren[0]),
    .gate_table0_bist_addr(gate_table_bist_addr[0]),
    .gate_table0_bist_din(gate_table_bist_din[0]),
    .gate_table0_bist_dout(gate_table_bist_dout[0]),
    .gate_table1_bist_en(gate_table_bist_en[1]),
    .gate_table1_bist_men(gate_table_bist_men[1]),
    .gate_table1_bist_wen(gate_table_bist_wen[1]),
    .gate_table1_bist_ren(gate_table_bist_ren[1]),
    .gate_table1_bist_addr(gate_table_bist_addr[1]),
    .gate_table1_bist_din(gate_table_bist_din[1]),
    .gate_table1_bist_dout(gate_table_bist_dout[1])
  );

endmodule
