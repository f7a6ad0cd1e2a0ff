// Record merge group
module record_group (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stream_reset,
  input  logic         scan_en,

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
  // The transform reads only sum v of channels 1 to 3, so their record
  // merges keep word 1 alone and S1 and S2 of those channels go unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] cmd_s1,
  input  logic [127:0] cmd_s2,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   cmd_free,
  output logic [2:0]   run_free,

  input  logic [31:0]  slot_abort,
  input  logic [255:0] slot_last_y,
  output logic         readout_done,
  output logic [4:0]   readout_slot,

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
  output logic [23:0]  ro_t_close,

  input  logic         func_en,
  input  logic         record0_bist_en,
  input  logic         record0_bist_port,
  input  logic         record0_bist_men,
  input  logic         record0_bist_wen,
  input  logic         record0_bist_ren,
  input  logic [7:0]   record0_bist_addr,
  input  logic [31:0]  record0_bist_din,
  output logic [31:0]  record0_bist_dout,
  output logic [31:0]  record0_bist_dout_b,
  input  logic         record1_bist_en,
  input  logic         record1_bist_port,
  input  logic         record1_bist_men,
  input  logic         record1_bist_wen,
  input  logic         record1_bist_ren,
  input  logic [7:0]   record1_bist_addr,
  input  logic [31:0]  record1_bist_din,
  output logic [31:0]  record1_bist_dout,
  output logic [31:0]  record1_bist_dout_b,
  input  logic         record2_bist_en,
  input  logic         record2_bist_port,
  input  logic         record2_bist_men,
  input  logic         record2_bist_wen,
  input  logic         record2_bist_ren,
  input  logic [7:0]   record2_bist_addr,
  input  logic [31:0]  record2_bist_din,
  output logic [31:0]  record2_bist_dout,
  output logic [31:0]  record2_bist_dout_b,
  input  logic         record3_bist_en,
  input  logic         record3_bist_port,
  input  logic         record3_bist_men,
  input  logic         record3_bist_wen,
  input  logic         record3_bist_ren,
  input  logic [7:0]   record3_bist_addr,
  input  logic [31:0]  record3_bist_din,
  output logic [31:0]  record3_bist_dout,
  output logic [31:0]  record3_bist_dout_b
);

  logic         read_request;
  logic [7:0]   read_address;
  logic         fetch_keep;
  logic         source_held;
  logic         fill_load;
  logic [2:0]   fill_word;
  logic         update_write;
  logic         update_keep;
  logic [2:0]   update_word;
  logic [7:0]   update_address;
  logic [15:0]  origin;
  logic [10:0]  step;
  logic         step_run;
  logic [8:0]   shift_x;
  logic [8:0]   shift_y;
  logic [8:0]   run_n;
  logic [79:0]  run_s0;
  logic [31:0]  run_s1;
  logic [31:0]  run_s2;
  logic [127:0] stored_words;
  logic         tag_load;
  logic         tag_abort;
  logic [7:0]   tag_last_y;
  logic [23:0]  tag_t_close;
  logic [6:0]   word_load;

  record_control u_record_control (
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
    .cmd_s1(cmd_s1[31:0]),
    .cmd_s2(cmd_s2[31:0]),
    .cmd_free(cmd_free),
    .run_free(run_free),
    .slot_abort(slot_abort),
    .slot_last_y(slot_last_y),
    .readout_done(readout_done),
    .readout_slot(readout_slot),
    .read_request(read_request),
    .read_address(read_address),
    .fetch_keep(fetch_keep),
    .source_held(source_held),
    .fill_load(fill_load),
    .fill_word(fill_word),
    .update_write(update_write),
    .update_keep(update_keep),
    .update_word(update_word),
    .update_address(update_address),
    .origin(origin),
    .step(step),
    .step_run(step_run),
    .shift_x(shift_x),
    .shift_y(shift_y),
    .run_n(run_n),
    .run_s0(run_s0),
    .run_s1(run_s1),
    .run_s2(run_s2),
    .tag_load(tag_load),
    .tag_abort(tag_abort),
    .tag_last_y(tag_last_y),
    .tag_t_close(tag_t_close),
    .word_load(word_load),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready)
  );

  record_merge #(
    .MOMENTS(1'b1)
  ) u_record_merge0 (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .scan_en(scan_en),
    .read_request(read_request),
    .read_address(read_address),
    .fetch_keep(fetch_keep),
    .source_held(source_held),
    .fill_load(fill_load),
    .fill_word(fill_word),
    .update_write(update_write),
    .update_keep(update_keep),
    .update_word(update_word),
    .update_address(update_address),
    .origin(origin),
    .step(step),
    .step_run(step_run),
    .shift_x(shift_x),
    .shift_y(shift_y),
    .run_n(run_n),
    .run_s0(run_s0[20*0 +: 20]),
    .run_s1(run_s1),
    .run_s2(run_s2),
    .stored_word(stored_words[32*0 +: 32]),
    .func_en(func_en),
    .record_bist_en(record0_bist_en),
    .record_bist_port(record0_bist_port),
    .record_bist_men(record0_bist_men),
    .record_bist_wen(record0_bist_wen),
    .record_bist_ren(record0_bist_ren),
    .record_bist_addr(record0_bist_addr),
    .record_bist_din(record0_bist_din),
    .record_bist_dout(record0_bist_dout),
    .record_bist_dout_b(record0_bist_dout_b)
  );

  record_merge #(
    .MOMENTS(1'b0)
  ) u_record_merge1 (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .scan_en(scan_en),
    .read_request(read_request),
    .read_address(read_address),
    .fetch_keep(fetch_keep),
    .source_held(source_held),
    .fill_load(fill_load),
    .fill_word(fill_word),
    .update_write(update_write),
    .update_keep(update_keep),
    .update_word(update_word),
    .update_address(update_address),
    .origin(origin),
    .step(step),
    .step_run(step_run),
    .shift_x(shift_x),
    .shift_y(shift_y),
    .run_n(run_n),
    .run_s0(run_s0[20*1 +: 20]),
    .run_s1(run_s1),
    .run_s2(run_s2),
    .stored_word(stored_words[32*1 +: 32]),
    .func_en(func_en),
    .record_bist_en(record1_bist_en),
    .record_bist_port(record1_bist_port),
    .record_bist_men(record1_bist_men),
    .record_bist_wen(record1_bist_wen),
    .record_bist_ren(record1_bist_ren),
    .record_bist_addr(record1_bist_addr),
    .record_bist_din(record1_bist_din),
    .record_bist_dout(record1_bist_dout),
    .record_bist_dout_b(record1_bist_dout_b)
  );

  record_merge #(
    .MOMENTS(1'b0)
  ) u_record_merge2 (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .scan_en(scan_en),
    .read_request(read_request),
    .read_address(read_address),
    .fetch_keep(fetch_keep),
    .source_held(source_held),
    .fill_load(fill_load),
    .fill_word(fill_word),
    .update_write(update_write),
    .update_keep(update_keep),
    .update_word(update_word),
    .update_address(update_address),
    .origin(origin),
    .step(step),
    .step_run(step_run),
    .shift_x(shift_x),
    .shift_y(shift_y),
    .run_n(run_n),
    .run_s0(run_s0[20*2 +: 20]),
    .run_s1(run_s1),
    .run_s2(run_s2),
    .stored_word(stored_words[32*2 +: 32]),
    .func_en(func_en),
    .record_bist_en(record2_bist_en),
    .record_bist_port(record2_bist_port),
    .record_bist_men(record2_bist_men),
    .record_bist_wen(record2_bist_wen),
    .record_bist_ren(record2_bist_ren),
    .record_bist_addr(record2_bist_addr),
    .record_bist_din(record2_bist_din),
    .record_bist_dout(record2_bist_dout),
    .record_bist_dout_b(record2_bist_dout_b)
  );

  record_merge #(
    .MOMENTS(1'b0)
  ) u_record_merge3 (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .scan_en(scan_en),
    .read_request(read_request),
    .read_address(read_address),
    .fetch_keep(fetch_keep),
    .source_held(source_held),
    .fill_load(fill_load),
    .fill_word(fill_word),
    .update_write(update_write),
    .update_keep(update_keep),
    .update_word(update_word),
    .update_address(update_address),
    .origin(origin),
    .step(step),
    .step_run(step_run),
    .shift_x(shift_x),
    .shift_y(shift_y),
    .run_n(run_n),
    .run_s0(run_s0[20*3 +: 20]),
    .run_s1(run_s1),
    .run_s2(run_s2),
    .stored_word(stored_words[32*3 +: 32]),
    .func_en(func_en),
    .record_bist_en(record3_bist_en),
    .record_bist_port(record3_bist_port),
    .record_bist_men(record3_bist_men),
    .record_bist_wen(record3_bist_wen),
    .record_bist_ren(record3_bist_ren),
    .record_bist_addr(record3_bist_addr),
    .record_bist_din(record3_bist_din),
    .record_bist_dout(record3_bist_dout),
    .record_bist_dout_b(record3_bist_dout_b)
  );

  readout_buffer u_readout_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .stream_reset(stream_reset),
    .scan_en(scan_en),
    .tag_load(tag_load),
    .tag_abort(tag_abort),
    .tag_last_y(tag_last_y),
    .tag_t_close(tag_t_close),
    .word_load(word_load),
    .stored_words(stored_words),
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
    .ro_t_close(ro_t_close)
  );

endmodule
