// Gate engine with interleaved lanes
module gate_engine #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stream_reset,
  input  logic         scan_en,
  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [5:0]   issue_tag,
  input  logic [127:0] issue_features,
  input  logic [31:0]  gate_enable,
  input  logic [287:0] gate_header,
  output logic [31:0]  gate_in_use,
  output logic         table_read,
  output logic [5:0]   table_addr,
  input  logic [63:0]  table_data0,
  input  logic [63:0]  table_data1,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [5:0]   result_tag,
  output logic         result_hit,
  output logic [1:0]   result_action
);

  import funchal_pkg::*;

  localparam int FRAMES = (GATES + LANES - 1) / LANES;
  localparam logic [6:0] LAST_TICK = 7'(8 * FRAMES - 1);

  // Read sequence
  logic       running;
  logic [6:0] tick;
  logic       ready;
  logic       accept;
  logic [6:0] tick_now;
  logic [1:0] read_lane;
  logic [5:0] read_gate;
  logic       read_now;

  // Reads in flight towards the lanes
  logic [2:0] flight_valid;
  logic       flight_odd [3];
  logic [1:0] flight_lane [3];
  logic [4:0] flight_gate [3];

  // Object being fetched and object being collected
  logic         sample_clk;
  logic [127:0] point_choices;
  logic         fetch_valid;
  logic [5:0]   fetch_tag;
  logic [31:0]  fetch_enable;
  logic         collect_valid;
  logic [5:0]   collect_tag;
  logic [31:0]  collect_enable;

  // Header of the gate whose last words arrive
  logic [6:0]  arriving_header;
  logic [15:0] point_a;
  logic [15:0] point_b;

  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_hit;

  // Results in gate order
  logic [4:0] result_gate;
  logic       found;
  logic [1:0] action;
  logic       any_result;
  logic       any_hit;
  logic       first_gate;
  logic       gate_counts;
  logic       found_before;
  logic       take_action;
  logic [1:0] gate_action;

  // Start a new object only when the lanes have no reads left. The flag is
  // registered one cycle ahead from the next values of running and tick, so
  // that the tick comparison stays out of the scheduler's insertion path; it
  // equals !running || tick == LAST_TICK in every cycle (issue_ready_exact).
  assign issue_ready = ready;
  assign accept = issue_valid && !running;

  // Lane l reads gate l + LANES * frame in slots 2l and 2l + 1 of every eight-cycle frame
  assign tick_now = running ? tick : 7'd0;
  assign read_lane = tick_now[2:1];
  assign read_gate = 6'(tick_now[6:3]) * 6'(LANES) + 6'(read_lane);
  assign read_now = (running || accept) && 32'(read_lane) < LANES && read_gate < 6'(GATES);
  assign table_read = read_now;
  assign table_addr = {read_gate[4:0], tick_now[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      tick <= '0;
      ready <= 1'b1;
    end else if (stream_reset) begin
      running <= 1'b0;
      tick <= '0;
      ready <= 1'b1;
    end else if (accept) begin
      running <= 1'b1;
      tick <= 7'd1;
      ready <= LAST_TICK == 7'd1;
    end else if (running) begin
      running <= tick != LAST_TICK;
      tick <= tick + 7'd1;
      ready <= tick == LAST_TICK || tick == LAST_TICK - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      issue_ready_exact: assert (ready == (!running || tick == LAST_TICK));
    end
  end

  // Follow each read for the three cycles of table latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else if (stream_reset) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], read_now};
    end
  end

  always_ff @(posedge clk) begin
    flight_odd[0] <= tick_now[0];
    flight_lane[0] <= read_lane;
    flight_gate[0] <= read_gate[4:0];
    for (int i = 1; i < 3; i++) begin
      flight_odd[i] <= flight_odd[i-1];
      flight_lane[i] <= flight_lane[i-1];
      flight_gate[i] <= flight_gate[i-1];
    end
  end

  // Sample the tag and the enables at the first read
  clock_gate u_sample_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gclk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    fetch_tag <= issue_tag;
    fetch_enable <= gate_enable;
  end

  // The scheduler changes its issue register only when this engine is ready again, after the last word has arrived,
  // so the features are read from it directly
  assign arriving_header = gate_header[9*flight_gate[2] +: 7];
  assign point_choices = issue_features;
  assign point_a = point_choices[16*arriving_header[3:1] +: 16];
  assign point_b = point_choices[16*arriving_header[6:4] +: 16];

  generate
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      gate_lane u_lane (
        .clk(clk),
        .rst_n(rst_n),
        .stream_reset(stream_reset),
        .scan_en(scan_en),
        .load_even(flight_valid[2] && !flight_odd[2] && flight_lane[2] == 2'(l)),
        .load_odd(flight_valid[2] && flight_odd[2] && flight_lane[2] == 2'(l)),
        .bank0_data(table_data0),
        .bank1_data(table_data1),
        .gate_type(arriving_header[0]),
        .point_a(point_a),
        .point_b(point_b),
        .result_valid(lane_valid[l]),
        .result_hit(lane_hit[l])
      );
    end
  endgenerate

  // Results arrive one at a time in ascending gate order
  assign any_result = |lane_valid;
  assign any_hit = |(lane_valid & lane_hit);
  assign first_gate = result_gate == 5'd0;
  assign gate_counts = any_hit && (first_gate ? fetch_enable[0] : collect_enable[result_gate]);
  assign found_before = found && !first_gate;
  assign take_action = gate_counts && !found_before;
  assign gate_action = gate_header[9*result_gate+7 +: 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      collect_valid <= 1'b0;
      result_gate <= '0;
      found <= 1'b0;
      result_valid <= 1'b0;
    end else if (stream_reset) begin
      fetch_valid <= 1'b0;
      collect_valid <= 1'b0;
      result_gate <= '0;
      found <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (accept) begin
        fetch_valid <= 1'b1;
      end else if (any_result && first_gate) begin
        fetch_valid <= 1'b0;
      end
      if (any_result) begin
        result_gate <= result_gate + 5'd1;
        found <= found_before || gate_counts;
        if (first_gate) begin
          collect_valid <= 1'b1;
        end else if (result_gate == 5'd31) begin
          collect_valid <= 1'b0;
        end
      end
      if (any_result && result_gate == 5'd31) begin
        result_valid <= 1'b1;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (any_result && first_gate) begin
      collect_tag <= fetch_tag;
      collect_enable <= fetch_enable;
    end
    if (take_action) begin
      action <= gate_action;
    end
    if (any_result && result_gate == 5'd31) begin
      result_tag <= collect_tag;
      result_hit <= found_before || gate_counts;
      result_action <= take_action ? gate_action : action;
    end
  end

  assign gate_in_use = (fetch_valid ? fetch_enable : '0) | (collect_valid ? collect_enable : '0);

endmodule
