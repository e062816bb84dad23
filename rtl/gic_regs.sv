// Register bank on core_clk behind the SPI request handshakes.
// A write arrives as a toggle with address and data that change with it and
// then hold in the SPI domain, a read as a request level that is answered
// with the data register and an acknowledge. A hardware set in the cycle of a
// W1C clear leaves the bit set, and a write-clear of DROP_COUNT or
// LINE_CYCLES in the cycle of an update leaves 0. While the BIST runs, CTRL
// writes are dropped whole.
module gic_regs (
  input  logic        clk,
  input  logic        rst_n,

  // SPI side
  input  logic        spi_wr_toggle,
  input  logic [6:0]  spi_wr_addr,
  input  logic [15:0] spi_wr_data,
  input  logic        spi_rd_req,
  input  logic [6:0]  spi_rd_addr,
  output logic        rd_ack,
  output logic [15:0] rd_data,

  // Control
  output logic        ctrl_cam_rst,
  output logic        ctrl_pipe_rst,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_pass_map,

  // Events and counts
  input  logic        drop_event,
  input  logic        fifo_ovf_event,
  input  logic        grade_stale_event,
  input  logic        frame_event,
  input  logic        line_cycles_valid,
  input  logic [15:0] line_cycles,
  input  logic [15:0] record_count,

  // Settings
  output logic [7:0]  core_th,
  output logic [15:0] halo_e_th,
  output logic [7:0]  halo_c_th,
  output logic [7:0]  bg_level,
  output logic [15:0] curv_th,
  output logic [7:0]  ratio_th,
  output logic [7:0]  contrast_th,
  output logic [15:0] size_t1,
  output logic [15:0] size_t2,
  output logic [15:0] size_t3,
  output logic [7:0]  plane_delay,

  output logic        irq
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDR_DROP_COUNT = 7'h05;
  localparam logic [6:0] ADDR_LINE_CYCLES = 7'h06;
  localparam logic [6:0] ADDR_BIST_MAP = 7'h07;
  localparam logic [6:0] ADDR_RECORD_COUNT = 7'h08;
  localparam logic [6:0] ADDR_FRAME_COUNT = 7'h09;
  localparam logic [6:0] ADDR_CORE_TH = 7'h10;
  localparam logic [6:0] ADDR_HALO_E_TH = 7'h11;
  localparam logic [6:0] ADDR_HALO_C_TH = 7'h12;
  localparam logic [6:0] ADDR_BG_LEVEL = 7'h13;
  localparam logic [6:0] ADDR_CURV_TH = 7'h14;
  localparam logic [6:0] ADDR_RATIO_TH = 7'h15;
  localparam logic [6:0] ADDR_CONTRAST_TH = 7'h16;
  localparam logic [6:0] ADDR_SIZE_T1 = 7'h17;
  localparam logic [6:0] ADDR_SIZE_T2 = 7'h18;
  localparam logic [6:0] ADDR_SIZE_T3 = 7'h19;
  localparam logic [6:0] ADDR_PLANE_DELAY = 7'h1A;

  localparam logic [15:0] CHIP_ID = 16'h61C1;

  logic        wr_sync;
  logic        wr_seen_q;
  logic        wr_strobe;
  logic        rd_sync;
  logic        rd_seen_q;
  logic        rd_strobe;
  logic        ctrl_write;
  logic        rd_ack_q;
  logic [15:0] rd_data_q;
  logic [15:0] rd_value;

  logic        cam_rst_q;
  logic        pipe_rst_q;
  logic        bist_start_q;
  logic        bist_refused_q;
  logic        bist_done_seen_q;
  logic        bist_done_event;
  logic [3:0]  irq_status_q;
  logic [3:0]  irq_enable_q;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic        irq_q;
  logic [15:0] drop_count_q;
  logic [15:0] line_cycles_q;
  logic [15:0] frame_count_q;
  logic [11:0] bist_map;
  logic        bist_pass;

  logic [7:0]  core_th_q;
  logic [15:0] halo_e_th_q;
  logic [7:0]  halo_c_th_q;
  logic [7:0]  bg_level_q;
  logic [15:0] curv_th_q;
  logic [7:0]  ratio_th_q;
  logic [7:0]  contrast_th_q;
  logic [15:0] size_t1_q;
  logic [15:0] size_t2_q;
  logic [15:0] size_t3_q;
  logic [7:0]  plane_delay_q;

  // Request synchronizers
  gic_sync #(.WIDTH(1)) u_sync_wr (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_wr_toggle),
    .q     (wr_sync)
  );

  gic_sync #(.WIDTH(1)) u_sync_rd (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_rd_req),
    .q     (rd_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_seen_q <= 1'b0;
      rd_seen_q <= 1'b0;
    end else begin
      wr_seen_q <= wr_sync;
      rd_seen_q <= rd_sync;
    end
  end

  // The SPI address and data change on the spi_sclk edge that flips the toggle
  // and then hold until the next write frame's 24th edge. They are used here
  // without further capture, two core cycles after the toggle's first
  // synchronizer stage, so their paths are bounded like the toggle's.
  assign wr_strobe = wr_sync ^ wr_seen_q;
  assign rd_strobe = rd_sync & ~rd_seen_q;

  // Control and BIST start
  // A start is judged on the reset bits written with it. The start pulse
  // counts as busy, since the engine raises its busy flag one cycle later.
  assign ctrl_write = wr_strobe && (spi_wr_addr == ADDR_CTRL) && !bist_busy && !bist_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cam_rst_q <= 1'b0;
      pipe_rst_q <= 1'b0;
      bist_start_q <= 1'b0;
      bist_refused_q <= 1'b0;
    end else begin
      bist_start_q <= 1'b0;
      if (ctrl_write) begin
        cam_rst_q <= spi_wr_data[0];
        pipe_rst_q <= spi_wr_data[1];
        if (spi_wr_data[2]) begin
          if (spi_wr_data[1:0] == 2'b11) begin
            bist_start_q <= 1'b1;
            bist_refused_q <= 1'b0;
          end else begin
            bist_refused_q <= 1'b1;
          end
        end
      end
    end
  end

  // Interrupt status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_seen_q <= 1'b0;
    end else begin
      bist_done_seen_q <= bist_done;
    end
  end

  assign bist_done_event = bist_done & ~bist_done_seen_q;
  assign irq_set = {bist_done_event, grade_stale_event, fifo_ovf_event, drop_event};
  assign irq_clear = (wr_strobe && spi_wr_addr == ADDR_IRQ_STATUS) ? spi_wr_data[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= 4'd0;
      irq_enable_q <= 4'd0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      if (wr_strobe && spi_wr_addr == ADDR_IRQ_ENABLE) begin
        irq_enable_q <= spi_wr_data[3:0];
      end
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count_q <= 16'd0;
      line_cycles_q <= 16'd0;
      frame_count_q <= 16'd0;
    end else begin
      if (wr_strobe && spi_wr_addr == ADDR_DROP_COUNT) begin
        drop_count_q <= 16'd0;
      end else if (drop_event && drop_count_q != 16'hFFFF) begin
        drop_count_q <= drop_count_q + 16'd1;
      end
      if (wr_strobe && spi_wr_addr == ADDR_LINE_CYCLES) begin
        line_cycles_q <= 16'd0;
      end else if (line_cycles_valid && line_cycles > line_cycles_q) begin
        line_cycles_q <= line_cycles;
      end
      if (frame_event) begin
        frame_count_q <= frame_count_q + 16'd1;
      end
    end
  end

  // Settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_th_q <= 8'h3C;
      halo_e_th_q <= 16'h0400;
      halo_c_th_q <= 8'h28;
      bg_level_q <= 8'hC8;
      curv_th_q <= 16'h0040;
      ratio_th_q <= 8'h20;
      contrast_th_q <= 8'h50;
      size_t1_q <= 16'h0010;
      size_t2_q <= 16'h0040;
      size_t3_q <= 16'h0100;
      plane_delay_q <= 8'h00;
    end else if (wr_strobe) begin
      case (spi_wr_addr)
        ADDR_CORE_TH: core_th_q <= spi_wr_data[7:0];
        ADDR_HALO_E_TH: halo_e_th_q <= spi_wr_data;
        ADDR_HALO_C_TH: halo_c_th_q <= spi_wr_data[7:0];
        ADDR_BG_LEVEL: bg_level_q <= spi_wr_data[7:0];
        ADDR_CURV_TH: curv_th_q <= spi_wr_data;
        ADDR_RATIO_TH: ratio_th_q <= spi_wr_data[7:0];
        ADDR_CONTRAST_TH: contrast_th_q <= spi_wr_data[7:0];
        ADDR_SIZE_T1: size_t1_q <= spi_wr_data;
        ADDR_SIZE_T2: size_t2_q <= spi_wr_data;
        ADDR_SIZE_T3: size_t3_q <= spi_wr_data;
        ADDR_PLANE_DELAY: plane_delay_q <= spi_wr_data[7:0];
        default: ;
      endcase
    end
  end

  // Read multiplexer
  assign bist_map = bist_done ? bist_pass_map : 12'd0;
  assign bist_pass = bist_done & (&bist_pass_map);

  always_comb begin
    rd_value = 16'd0;
    case (spi_rd_addr)
      ADDR_ID: rd_value = CHIP_ID;
      ADDR_CTRL: rd_value = {14'd0, pipe_rst_q, cam_rst_q};
      ADDR_STATUS: rd_value = {12'd0, bist_refused_q, bist_pass, bist_done, bist_busy};
      ADDR_IRQ_STATUS: rd_value = {12'd0, irq_status_q};
      ADDR_IRQ_ENABLE: rd_value = {12'd0, irq_enable_q};
      ADDR_DROP_COUNT: rd_value = drop_count_q;
      ADDR_LINE_CYCLES: rd_value = line_cycles_q;
      ADDR_BIST_MAP: rd_value = {4'd0, bist_map};
      ADDR_RECORD_COUNT: rd_value = record_count;
      ADDR_FRAME_COUNT: rd_value = frame_count_q;
      ADDR_CORE_TH: rd_value = {8'd0, core_th_q};
      ADDR_HALO_E_TH: rd_value = halo_e_th_q;
      ADDR_HALO_C_TH: rd_value = {8'd0, halo_c_th_q};
      ADDR_BG_LEVEL: rd_value = {8'd0, bg_level_q};
      ADDR_CURV_TH: rd_value = curv_th_q;
      ADDR_RATIO_TH: rd_value = {8'd0, ratio_th_q};
      ADDR_CONTRAST_TH: rd_value = {8'd0, contrast_th_q};
      ADDR_SIZE_T1: rd_value = size_t1_q;
      ADDR_SIZE_T2: rd_value = size_t2_q;
      ADDR_SIZE_T3: rd_value = size_t3_q;
      ADDR_PLANE_DELAY: rd_value = {8'd0, plane_delay_q};
      default: rd_value = 16'd0;
    endcase
  end

  // Read answer
  // The acknowledge follows the request level, so it returns to 0 when the
  // SPI frame ends and clears its request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_q <= 16'd0;
      rd_ack_q <= 1'b0;
    end else begin
      if (rd_strobe) begin
        rd_data_q <= rd_value;
      end
      rd_ack_q <= rd_sync & rd_seen_q;
    end
  end

  assign rd_ack = rd_ack_q;
  assign rd_data = rd_data_q;
  assign ctrl_cam_rst = cam_rst_q;
  assign ctrl_pipe_rst = pipe_rst_q;
  assign bist_start = bist_start_q;
  assign irq = irq_q;
  assign core_th = core_th_q;
  assign halo_e_th = halo_e_th_q;
  assign halo_c_th = halo_c_th_q;
  assign bg_level = bg_level_q;
  assign curv_th = curv_th_q;
  assign ratio_th = ratio_th_q;
  assign contrast_th = contrast_th_q;
  assign size_t1 = size_t1_q;
  assign size_t2 = size_t2_q;
  assign size_t3 = size_t3_q;
  assign plane_delay = plane_delay_q;

endmodule
