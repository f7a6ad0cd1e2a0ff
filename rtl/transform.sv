// Feature and deadline transform
module transform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stream_reset,
  input  logic         scan_en,
  input  logic         ro_valid,
  output logic         ro_ready,
  input  logic [31:0]  ro_n,
  input  logic [31:0]  ro_s,
  input  logic [31:0]  ro_sx,
  input  logic [31:0]  ro_sy,
  input  logic [31:0]  ro_sxx,
  input  logic [31:0]  ro_syy,
  input  logic [31:0]  ro_sxy,
  input  logic [95:0]  ro_sv,
  input  logic         ro_abort,
  input  logic [7:0]   ro_last_y,
  input  logic [23:0]  ro_t_close,
  input  logic [23:0]  cfg_flight,
  input  logic [9:0]   cfg_line_time,
  output logic         tf_valid,
  input  logic         tf_ready,
  output logic [5:0]   tf_tag,
  output logic [23:0]  tf_deadline,
  output logic [127:0] tf_features,
  output logic         tf_abort,
  output logic         inc_closed
);

  // Schedule in cycles after the object is taken. A product is ready three cycles after its issue
  localparam logic [5:0] CAPTURE_MOMENTS = 6'd5;
  localparam logic [5:0] DIVIDE_LAST = 6'd16;
  localparam logic [5:0] ISSUE_SX = 6'd17;
  localparam logic [5:0] ISSUE_SY = 6'd18;
  localparam logic [5:0] ISSUE_SXX = 6'd19;
  localparam logic [5:0] ISSUE_SYY = 6'd20;
  localparam logic [5:0] ISSUE_MXX = 6'd21;
  localparam logic [5:0] ISSUE_MYY = 6'd22;
  localparam logic [5:0] ISSUE_SXY = 6'd23;
  localparam logic [5:0] ISSUE_MXY = 6'd24;
  localparam logic [5:0] ISSUE_DEPTH = 6'd25;
  localparam logic [5:0] ISSUE_DD = 6'd27;
  localparam logic [5:0] ISSUE_VV = 6'd28;
  localparam logic [5:0] TAKE_MX = 6'd20;
  localparam logic [5:0] TAKE_MY = 6'd21;
  localparam logic [5:0] TAKE_MXX = 6'd22;
  localparam logic [5:0] TAKE_MYY = 6'd23;
  localparam logic [5:0] TAKE_VXX = 6'd24;
  localparam logic [5:0] TAKE_VYY = 6'd25;
  localparam logic [5:0] TAKE_MXY = 6'd26;
  localparam logic [5:0] TAKE_VXY = 6'd27;
  localparam logic [5:0] TAKE_DEADLINE = 6'd28;
  localparam logic [5:0] TAKE_DD = 6'd30;
  localparam logic [5:0] TAKE_VV = 6'd31;
  localparam logic [5:0] ROOT_FIRST = 6'd32;
  localparam logic [5:0] ROOT_LAST = 6'd41;
  localparam logic [5:0] AXES_SUM = 6'd42;
  localparam logic [5:0] AXES_FIRST = 6'd43;
  localparam logic [5:0] AXES_LAST = 6'd49;
  localparam logic [5:0] FINISH = 6'd50;

  function automatic logic [15:0] limit16(input logic [31:0] value);
    if (value[31:16] != 16'd0) begin
      return 16'hffff;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] scaled_sum(input logic [31:0] value);
    return limit16(value >> 7);
  endfunction

  function automatic logic signed [15:0] clamp16(input logic signed [41:0] value);
    if (value > 42'sd32767) begin
      return 16'sd32767;
    end
    if (value < -42'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic [19:0] clamp20(input logic [41:0] value);
    if (value[41:20] != 22'd0) begin
      return 20'hfffff;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [23:0] clamp24(input logic signed [32:0] value);
    if (value > 33'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -33'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [19:0] clamp20s(input logic signed [41:0] value);
    if (value > 42'sd524287) begin
      return 20'sd524287;
    end
    if (value < -42'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  logic        busy;
  logic [5:0]  step;
  logic        accept;
  logic        finish;
  logic [5:0]  sequence_count;

  // Captured at the handshake, and the moments five cycles later
  logic               capture_clk;
  logic               moments_clk;
  logic signed [31:0] sx;
  logic signed [31:0] sy;
  logic signed [31:0] sxy;
  logic [31:0]        sxx;
  logic [31:0]        syy;
  logic               s_zero;
  logic [7:0]         last_y;
  logic [23:0]        t_close;
  logic [23:0]        flight;
  logic [9:0]         line_time;
  logic [79:0]        sums;
  logic [5:0]         tag;
  logic               abort;

  // Moments and second-order terms
  logic [31:0]        reciprocal;
  logic [31:0]        r;
  logic               swap;
  logic signed [32:0] moment;
  logic signed [32:0] operand_a;
  logic signed [23:0] operand_b;
  logic signed [32:0] operand_a_reg;
  logic signed [23:0] operand_b_reg;
  logic signed [56:0] product;
  logic signed [15:0] mx;
  logic signed [15:0] my;
  logic [19:0]        mxx;
  logic [19:0]        myy;
  logic signed [19:0] mxy;
  logic [16:0]        depth;
  logic [19:0]        vxx;
  logic [19:0]        vyy;
  logic signed [19:0] vxy;
  logic [19:0]        trace;
  logic signed [19:0] half_difference;
  logic [23:0]        deadline;
  logic [38:0]        square;
  logic [19:0]        root;
  logic [19:0]        lambda_minor;
  logic [13:0]        minor_axis;
  logic               root_load;
  logic               root_step;
  logic [39:0]        root_radicand;

  logic signed [17:0] depth_raw;
  // A variance is kept only when it is not negative, and then it is below mxx, so bits 23:20 are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] variance_xx;
  logic signed [24:0] variance_yy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [24:0] covariance;
  logic               pair_axes;
  logic [20:0]        pair_x;
  logic [20:0]        pair_y;
  logic [20:0]        pair_sum;
  logic signed [21:0] pair_difference;

  // Accept when idle
  assign ro_ready = !busy && !stream_reset;
  assign accept = ro_valid && ro_ready;
  assign finish = tf_valid && tf_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      sequence_count <= '0;
      inc_closed <= 1'b0;
    end else if (stream_reset) begin
      busy <= 1'b0;
      step <= '0;
      sequence_count <= '0;
      inc_closed <= 1'b0;
    end else begin
      inc_closed <= accept;
      if (accept) begin
        busy <= 1'b1;
        step <= ro_abort ? FINISH : 6'd1;
        sequence_count <= sequence_count + 6'd1;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy && step != FINISH) begin
        step <= step + 6'd1;
      end
    end
  end

  // Capture the first five features
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    s_zero <= ro_s == 32'd0;
    last_y <= ro_last_y;
    t_close <= ro_t_close;
    flight <= cfg_flight;
    line_time <= cfg_line_time;
    sums[15:0] <= limit16(ro_n);
    sums[31:16] <= scaled_sum(ro_s);
    sums[47:32] <= scaled_sum(ro_sv[31:0]);
    sums[63:48] <= scaled_sum(ro_sv[63:32]);
    sums[79:64] <= scaled_sum(ro_sv[95:64]);
    tag <= sequence_count;
    abort <= ro_abort;
  end

  // Take the moments five cycles after the handshake. The readout offers
  // the object once words 0 and 1 are in, and words 2 to 6 are in by then.
  clock_gate u_moments_gate (
    .clk(clk),
    .enable(busy && step == CAPTURE_MOMENTS),
    .test_enable(scan_en),
    .gclk(moments_clk)
  );

  always_ff @(posedge moments_clk) begin
    sx <= ro_sx;
    sy <= ro_sy;
    sxy <= ro_sxy;
    sxx <= ro_sxx;
    syy <= ro_syy;
  end

  // Reciprocal of the channel 0 sum
  divider u_divider (
    .clk(clk),
    .start(accept),
    .step(busy && step <= DIVIDE_LAST),
    .dividend(32'hffffffff),
    .divisor(ro_s),
    .quotient(reciprocal)
  );

  // Pick the moment for this issue slot
  always_comb begin
    case (step)
      ISSUE_SX: moment = 33'(sx);
      ISSUE_SY: moment = 33'(sy);
      ISSUE_SXX: moment = {1'b0, sxx};
      ISSUE_SYY: moment = {1'b0, syy};
      default: moment = 33'(sxy);
    endcase
  end

  // Below S = 512 the reciprocal needs more than 23 bits, so it takes the wide port and the moment the narrow one
  assign r = s_zero ? 32'd0 : reciprocal;
  assign swap = r[31:23] != 9'd0;

  // Share one multiplier across the schedule
  always_comb begin
    case (step)
      ISSUE_SX, ISSUE_SY, ISSUE_SXX, ISSUE_SYY, ISSUE_SXY: begin
        operand_a = swap ? {1'b0, r} : moment;
        operand_b = swap ? clamp24(moment) : {1'b0, r[22:0]};
      end
      ISSUE_MXX: begin
        operand_a = 33'(mx);
        operand_b = 24'(mx);
      end
      ISSUE_MYY: begin
        operand_a = 33'(my);
        operand_b = 24'(my);
      end
      ISSUE_MXY: begin
        operand_a = 33'(mx);
        operand_b = 24'(my);
      end
      ISSUE_DEPTH: begin
        operand_a = {16'd0, depth};
        operand_b = {14'd0, line_time};
      end
      ISSUE_DD: begin
        operand_a = 33'(half_difference);
        operand_b = 24'(half_difference);
      end
      ISSUE_VV: begin
        operand_a = 33'(vxy);
        operand_b = 24'(vxy);
      end
      default: begin
        operand_a = '0;
        operand_b = '0;
      end
    endcase
  end

  // Register the operands, so the multiplier starts from flops
  always_ff @(posedge clk) begin
    operand_a_reg <= operand_a;
    operand_b_reg <= operand_b;
  end

  multiplier #(
    .A_WIDTH(33),
    .B_WIDTH(24)
  ) u_multiplier (
    .clk(clk),
    .a(operand_a_reg),
    .b(operand_b_reg),
    .product(product)
  );

  // Depth of the centroid below the closing line
  assign depth_raw = $signed({2'b0, last_y, 8'd0}) - 18'(my);

  // Every product used below fits in bits 31:0
  assign variance_xx = $signed({5'd0, mxx}) - 25'($signed(product[31:8]));
  assign variance_yy = $signed({5'd0, myy}) - 25'($signed(product[31:8]));
  assign covariance = 25'(mxy) - 25'($signed(product[31:8]));

  // Select the operands of the shared sum and difference, and of the root, from flags set a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_axes <= 1'b0;
      root_load <= 1'b0;
    end else if (stream_reset) begin
      pair_axes <= 1'b0;
      root_load <= 1'b0;
    end else begin
      pair_axes <= busy && step == AXES_SUM - 6'd1;
      root_load <= busy && step == TAKE_VV - 6'd1;
    end
  end

  // Share one sum and difference for the trace and spread, then for the two eigenvalues
  assign pair_x = pair_axes ? {1'b0, trace} : {1'b0, vxx};
  assign pair_y = pair_axes ? {1'b0, root} : {1'b0, vyy};
  assign pair_sum = pair_x + pair_y;
  assign pair_difference = $signed({1'b0, pair_x}) - $signed({1'b0, pair_y});

  always_ff @(posedge clk) begin
    if (step == TAKE_MX) begin
      mx <= clamp16(42'($signed(product[56:24])));
    end
    if (step == TAKE_MY) begin
      my <= clamp16(42'($signed(product[56:24])));
    end
    if (step == TAKE_MXX) begin
      mxx <= clamp20(42'(product[56:24]));
      depth <= depth_raw[17] ? 17'd0 : depth_raw[16:0];
    end
    if (step == TAKE_MYY) begin
      myy <= clamp20(42'(product[56:24]));
    end
    if (step == TAKE_VXX) begin
      vxx <= variance_xx[24] ? 20'd0 : variance_xx[19:0];
    end
    if (step == TAKE_VYY) begin
      vyy <= variance_yy[24] ? 20'd0 : variance_yy[19:0];
    end
    if (step == TAKE_MXY) begin
      mxy <= clamp20s(42'($signed(product[56:24])));
      trace <= pair_sum[20:1];
      half_difference <= pair_difference[20:1];
    end
    if (step == TAKE_VXY) begin
      vxy <= clamp20s(42'(covariance));
    end
    if (step == TAKE_DEADLINE) begin
      deadline <= t_close + flight - product[31:8];
    end
    if (step == TAKE_DD) begin
      square <= product[38:0];
    end
  end

  // Root of the eigenvalue spread, then the major axis from the top 28 bits in seven steps. Each root
  // loads its radicand straight from the sum that forms it
  assign root_step = (step >= ROOT_FIRST && step <= ROOT_LAST) || (step >= AXES_FIRST && step <= AXES_LAST);
  assign root_radicand = pair_axes ? {3'd0, pair_sum, 16'd0} : {1'b0, square} + {1'b0, product[38:0]};

  isqrt #(
    .WIDTH(40)
  ) u_root (
    .clk(clk),
    .start(root_load || pair_axes),
    .step(root_step),
    .radicand(root_radicand),
    .root(root)
  );

  // Minor axis alongside
  assign lambda_minor = pair_difference[21] ? 20'd0 : pair_difference[19:0];

  isqrt #(
    .WIDTH(28)
  ) u_minor (
    .clk(clk),
    .start(pair_axes),
    .step(step >= AXES_FIRST && step <= AXES_LAST),
    .radicand({4'd0, lambda_minor, 4'd0}),
    .root(minor_axis)
  );

  // Offset the covariance to an unsigned tilt feature
  logic [15:0] tilt;

  always_comb begin
    if (vxy < -20'sd32768) begin
      tilt = 16'd0;
    end else if (vxy > 20'sd32767) begin
      tilt = 16'hffff;
    end else begin
      tilt = 16'(vxy + 20'sd32768);
    end
  end

  // Hand the object on straight from the working registers
  assign tf_valid = busy && step == FINISH;
  assign tf_tag = tag;
  assign tf_abort = abort;
  assign tf_deadline = deadline;
  assign tf_features = {tilt, 2'd0, minor_axis, 2'd0, root[13:0], sums};

endmodule
