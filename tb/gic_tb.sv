// Top-level testbench of the glass inclusion classifier
`timescale 1ns/1ps

module gic_tb;

  // Register map
  localparam logic [6:0] REG_ID           = 7'h00;
  localparam logic [6:0] REG_CTRL         = 7'h01;
  localparam logic [6:0] REG_STATUS       = 7'h02;
  localparam logic [6:0] REG_IRQ_STATUS   = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE   = 7'h04;
  localparam logic [6:0] REG_DROP_COUNT   = 7'h05;
  localparam logic [6:0] REG_LINE_CYCLES  = 7'h06;
  localparam logic [6:0] REG_BIST_MAP     = 7'h07;
  localparam logic [6:0] REG_RECORD_COUNT = 7'h08;
  localparam logic [6:0] REG_FRAME_COUNT  = 7'h09;
  localparam logic [6:0] REG_CORE_TH      = 7'h10;
  localparam logic [6:0] REG_HALO_E_TH    = 7'h11;
  localparam logic [6:0] REG_HALO_C_TH    = 7'h12;
  localparam logic [6:0] REG_BG_LEVEL     = 7'h13;
  localparam logic [6:0] REG_CURV_TH      = 7'h14;
  localparam logic [6:0] REG_RATIO_TH     = 7'h15;
  localparam logic [6:0] REG_CONTRAST_TH  = 7'h16;
  localparam logic [6:0] REG_SIZE_T1      = 7'h17;
  localparam logic [6:0] REG_SIZE_T2      = 7'h18;
  localparam logic [6:0] REG_SIZE_T3      = 7'h19;
  localparam logic [6:0] REG_PLANE_DELAY  = 7'h1A;

  localparam logic [15:0] CHIP_ID = 16'h61C1;

  localparam logic [15:0] CAM_RST    = 16'h0001;
  localparam logic [15:0] PIPE_RST   = 16'h0002;
  localparam logic [15:0] BIST_START = 16'h0004;

  localparam logic [15:0] BIST_BUSY    = 16'h0001;
  localparam logic [15:0] BIST_DONE    = 16'h0002;
  localparam logic [15:0] BIST_PASS    = 16'h0004;
  localparam logic [15:0] BIST_REFUSED = 16'h0008;

  localparam logic [15:0] IRQ_DROP        = 16'h0001;
  localparam logic [15:0] IRQ_FIFO_OVF    = 16'h0002;
  localparam logic [15:0] IRQ_GRADE_STALE = 16'h0004;
  localparam logic [15:0] IRQ_BIST_DONE   = 16'h0008;

  localparam int LINE_WIDTH = 1024;
  localparam int MAX_FRAMES = 4;
  localparam int MAX_LINES = 64;
  localparam int MAX_RECORDS = 4096;
  localparam logic [31:0] BACKGROUND = 32'hC8C8_C8C8;

  // Pads
  logic        core_clk = 1'b0;
  logic        cam_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        cam_fval = 1'b0;
  logic        cam_lval = 1'b0;
  logic [7:0]  cam_d0 = 8'h00;
  logic [7:0]  cam_d1 = 8'h00;
  logic [7:0]  cam_d2 = 8'h00;
  logic [7:0]  cam_d3 = 8'h00;
  wire         rec_clk;
  wire         rec_valid;
  wire  [15:0] rec_data;
  wire         spi_miso;
  wire         irq;

  gic dut (
    .cam_clk   (cam_clk),
    .cam_fval  (cam_fval),
    .cam_lval  (cam_lval),
    .cam_d0    (cam_d0),
    .cam_d1    (cam_d1),
    .cam_d2    (cam_d2),
    .cam_d3    (cam_d3),
    .rec_clk   (rec_clk),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .spi_miso  (spi_miso),
    .irq       (irq)
  );

  // Run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  int    seed = 1;
  real   core_period = 8.695;
  real   cam_period = 10.0;
  real   spi_half = 20.0;
  real   timeout_us = 2000.0;
  bit    clocks_on = 1'b0;

  // Messages
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // Clocks
  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // cam_clock_held stops cam_clk low, as a camera head that is switched off
  bit cam_clock_held = 1'b0;

  initial begin
    wait (clocks_on);
    #($urandom_range(0, 9999) / 1000.0);
    forever begin
      #(cam_period / 2.0);
      if (!cam_clk && cam_clock_held)
        wait (!cam_clock_held);
      cam_clk = ~cam_clk;
    end
  end

  // Watchdog
  initial begin
    wait (clocks_on);
    #(timeout_us * 1000.0);
    $display("ERROR %0.3f ns: watchdog, test %s did not finish within %0.1f us", $realtime, test_name, timeout_us);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // Register file knowledge
  function automatic logic [15:0] reset_value(input logic [6:0] address);
    case (address)
      REG_ID:          return CHIP_ID;
      REG_CORE_TH:     return 16'h003C;
      REG_HALO_E_TH:   return 16'h0400;
      REG_HALO_C_TH:   return 16'h0028;
      REG_BG_LEVEL:    return 16'h00C8;
      REG_CURV_TH:     return 16'h0040;
      REG_RATIO_TH:    return 16'h0020;
      REG_CONTRAST_TH: return 16'h0050;
      REG_SIZE_T1:     return 16'h0010;
      REG_SIZE_T2:     return 16'h0040;
      REG_SIZE_T3:     return 16'h0100;
      default:         return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] stored_bits(input logic [6:0] address);
    case (address)
      REG_CTRL:        return 16'h0003;
      REG_IRQ_ENABLE:  return 16'h000F;
      REG_CORE_TH, REG_HALO_C_TH, REG_BG_LEVEL, REG_RATIO_TH, REG_CONTRAST_TH, REG_PLANE_DELAY:
                       return 16'h00FF;
      REG_HALO_E_TH, REG_CURV_TH, REG_SIZE_T1, REG_SIZE_T2, REG_SIZE_T3:
                       return 16'hFFFF;
      default:         return 16'h0000;
    endcase
  endfunction

  function automatic bit is_setting(input logic [6:0] address);
    return address >= REG_CORE_TH && address <= REG_PLANE_DELAY;
  endfunction

  // Processing settings as last written, for writing only what changes
  logic [15:0] live [0:127];

  function automatic void forget_settings();
    for (int address = 0; address < 128; address++)
      live[address] = reset_value(7'(address));
  endfunction

  // SPI master, mode 0
  real spi_gap = 40.0;
  bit  spi_phase_random = 1'b1;
  int  spi_edges = 0;

  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] data, input int edges,
                           input real tail, output logic [15:0] read_data);
    logic [31:0] bits;

    bits = {read, address, read ? 24'($urandom) : {data, 8'($urandom)}};
    read_data = 16'h0000;
    spi_mosi = bits[31];
    if (spi_phase_random)
      #($urandom_range(0, 8695) / 1000.0);
    spi_cs_n = 1'b0;
    spi_edges = 0;
    #(spi_half);

    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      if (read && edge_number >= 17)
        read_data = {read_data[14:0], spi_miso};
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b before edge %0d of a %s frame", spi_miso, edge_number, read ? "read" : "write"));
      spi_sclk = 1'b1;
      spi_edges = edge_number;
      if (edge_number == edges)
        break;
      #(spi_half);
      spi_sclk = 1'b0;
      spi_mosi = edge_number < 32 ? bits[31 - edge_number] : 1'($urandom);
      #(spi_half);
    end

    // end of frame
    if (edges == 0) begin
      #(tail);
      spi_cs_n = 1'b1;
    end else if (tail < spi_half) begin
      #(tail);
      spi_cs_n = 1'b1;
      #(spi_half - tail);
      spi_sclk = 1'b0;
    end else begin
      #(spi_half);
      spi_sclk = 1'b0;
      if (read && edges >= 32 && spi_miso !== 1'b0)
        fail("spi_miso not back to 0 after edge 32");
      #(tail - spi_half);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'($urandom);
    #1;
    if (spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b with spi_cs_n high", spi_miso));
    #(spi_gap - 1.0);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_frame(1'b0, address, data, 24, spi_half, unused);
    if (is_setting(address))
      live[address] = data & stored_bits(address);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame(1'b1, address, 16'h0000, 32, spi_half, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, value, expected));
  endtask

  task automatic expect_register_bits(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] expected,
                                      input string what);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h", what, address, value,
                     expected, mask));
  endtask

  task automatic read_register(input logic [6:0] address, output int value);
    logic [15:0] data;
    spi_read(address, data);
    value = int'(data);
  endtask

  // irq is the OR of enabled status bits
  task automatic check_irq(input string what);
    logic [15:0] status;
    logic [15:0] enable;
    logic        expected;
    spi_read(REG_IRQ_STATUS, status);
    spi_read(REG_IRQ_ENABLE, enable);
    expected = |(status & enable & 16'h000F);
    if (irq !== expected)
      fail($sformatf("%s: irq is %b with IRQ_STATUS 0x%04h and IRQ_ENABLE 0x%04h", what, irq, status, enable));
  endtask

  // Frames accepted since rst_n (FRAME_COUNT), and since rst_n or PIPE_RST (bit 0 is the
  // next frame's parity)
  int accepted_frames = 0;
  int parity_frames = 0;

  // Camera driver
  int  cam_line = -1;
  int  cam_column = 0;
  int  cam_front = 2;
  int  cam_blank = 16;
  int  cam_tail = 2;
  int  cam_vblank = 4;
  int  cam_line_length [0:MAX_LINES-1];
  int  cam_line_gap [0:MAX_LINES-1];
  real cam_drive_delay = 2.0;
  bit  camera_abort = 1'b0;
  bit  camera_busy = 1'b0;
  bit  camera_start = 1'b0;
  int  request_lines = 0;
  int  request_first_word = 0;
  bit  request_background = 1'b0;

  logic [31:0] case_pixels [0:MAX_FRAMES*MAX_LINES*LINE_WIDTH-1];

  task automatic camera_cycle();
    @(posedge cam_clk);
    #(cam_drive_delay);
  endtask

  task automatic camera_junk();
    {cam_d3, cam_d2, cam_d1, cam_d0} = $urandom;
  endtask

  // A frame ends early, with cam_fval falling, when camera_abort is set
  task automatic drive_frame(input int lines, input int first_word, input bit background);
    int column;
    int gap;
    camera_cycle();
    cam_fval = 1'b1;
    camera_junk();
    repeat (cam_front) begin
      camera_cycle();
      camera_junk();
    end
    for (int line = 0; line < lines && !camera_abort; line++) begin
      cam_line = line;
      for (column = 0; column < cam_line_length[line] && !camera_abort; column++) begin
        cam_column = column;
        cam_lval = 1'b1;
        if (background || column >= LINE_WIDTH)
          {cam_d3, cam_d2, cam_d1, cam_d0} = background ? BACKGROUND : $urandom;
        else
          {cam_d3, cam_d2, cam_d1, cam_d0} = case_pixels[first_word + line * LINE_WIDTH + column];
        camera_cycle();
      end
      cam_lval = 1'b0;
      cam_column = LINE_WIDTH;
      camera_junk();
      gap = (line == lines - 1 || camera_abort) ? cam_tail : cam_blank;
      if (!camera_abort && cam_line_gap[line] > gap)
        gap = cam_line_gap[line];
      repeat (gap) begin
        camera_cycle();
        camera_junk();
      end
    end
    cam_fval = 1'b0;
    cam_line = -1;
    camera_abort = 1'b0;
    repeat (cam_vblank) begin
      camera_cycle();
      camera_junk();
    end
  endtask

  initial begin
    forever begin
      wait (camera_start);
      camera_start = 1'b0;
      drive_frame(request_lines, request_first_word, request_background);
      camera_busy = 1'b0;
    end
  end

  task automatic start_frame(input int lines, input int first_word, input bit background);
    wait (!camera_busy);
    request_lines = lines;
    request_first_word = first_word;
    request_background = background;
    camera_busy = 1'b1;
    camera_start = 1'b1;
    accepted_frames++;
    parity_frames++;
  endtask

  task automatic send_background(input int lines);
    start_frame(lines, 0, 1'b1);
    wait (!camera_busy);
  endtask

  // Lets the camera run a given number of lines on, then ends its frame
  task automatic cut_camera_after(input int lines);
    int last;
    last = cam_line + lines;
    while (camera_busy && cam_line >= 0 && cam_line < last)
      @(posedge cam_clk);
    camera_abort = camera_busy;
    wait (!camera_busy);
    camera_abort = 1'b0;
  endtask

  // Record receiver
  logic [95:0] received [$];
  logic [95:0] expected [$];
  logic [95:0] assembly = '0;
  int          word_count = 0;
  bit          gap_needed = 1'b0;
  // The power-on reset allows a cut record as pulse_rst_n does, until
  // settle_after_reset: before reset has acted the registers hold their
  // random start, and on run 018's final netlist seed 1 of every test put
  // rec_valid high at a rec_clk edge under the power-on reset.
  bit          cut_allowed = 1'b1;
  int          discard_parity = -1;
  int          records_seen = 0;
  int          records_discarded = 0;

  always @(posedge rec_clk) begin
    if (rec_valid === 1'b1) begin
      if (gap_needed)
        fail("rec_valid stayed high into a seventh word, no idle rec_clk cycle between records");
      gap_needed = 1'b0;
      assembly = {assembly[79:0], rec_data};
      word_count++;
      if (word_count == 6) begin
        records_seen++;
        if (discard_parity >= 0 && int'(assembly[92]) == discard_parity)
          records_discarded++;
        else
          received.push_back(assembly);
        word_count = 0;
        gap_needed = 1'b1;
      end
    end else begin
      if (word_count != 0 && !cut_allowed)
        fail($sformatf("rec_valid fell after %0d words of a record", word_count));
      word_count = 0;
      gap_needed = 1'b0;
    end
  end

  task automatic receiver_flush();
    word_count = 0;
    gap_needed = 1'b0;
  endtask

  // Record port phase: outputs change only just after rec_clk falls
  realtime last_rec_fall = 0.0;
  realtime last_rec_rise = -1.0;
  realtime first_change = -1.0;
  realtime last_change = -1.0;
  bit      phase_check_on = 1'b0;
  int      rec_clk_rises = 0;

  always @(negedge rec_clk)
    last_rec_fall = $realtime;

  always @(rec_data or rec_valid) begin
    if (first_change < 0.0)
      first_change = $realtime;
    last_change = $realtime;
  end

  always @(posedge rec_clk) begin
    rec_clk_rises++;
    if (phase_check_on && rst_n) begin
      if (first_change >= 0.0 && (first_change < last_rec_fall || last_change > last_rec_fall + core_period / 2.0))
        fail($sformatf("record outputs changed at %0.3f..%0.3f ns, rec_clk fell at %0.3f and rose at %0.3f ns",
                       first_change, last_change, last_rec_fall, $realtime));
      if (last_rec_rise >= 0.0 && ($realtime - last_rec_rise < 1.99 * core_period
                                   || $realtime - last_rec_rise > 2.01 * core_period))
        fail($sformatf("rec_clk period %0.3f ns, expected twice the core_clk period", $realtime - last_rec_rise));
    end
    first_change = -1.0;
    last_rec_rise = $realtime;
  end

  // Outputs are never unknown after reset
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (reset_seen && rst_n && $isunknown({irq, spi_miso, rec_valid, rec_clk}))
      fail($sformatf("unknown output: irq %b spi_miso %b rec_valid %b rec_clk %b", irq, spi_miso, rec_valid, rec_clk));
  end

  // Record comparison
  function automatic string fields(input logic [95:0] record);
    return $sformatf("stone %0d size %0d parity %0d y_min %0d y_max %0d x_min %0d x_max %0d core_area %0d halo_area %0d depth_mean %0d darkest %0d",
                     record[95], record[94:93], record[92], record[91:80], record[79:68], record[67:58],
                     record[57:48], record[47:32], record[31:16], record[15:8], record[7:0]);
  endfunction

  task automatic wait_records(input int quiet_cycles, input int limit_cycles);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while ((received.size() < expected.size() || quiet < quiet_cycles) && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
      quiet = (rec_valid === 1'b1 || word_count != 0) ? 0 : quiet + 1;
    end
  endtask

  function automatic void compare_records(input string what, input logic [95:0] mask);
    logic [95:0] want [$];
    logic [95:0] got [$];
    int          i;
    int          j;
    int          missing;
    int          extra;

    foreach (expected[k])
      want.push_back(expected[k] & mask);
    foreach (received[k])
      got.push_back(received[k] & mask);
    want.sort();
    got.sort();

    i = 0;
    j = 0;
    missing = 0;
    extra = 0;
    while (i < want.size() || j < got.size()) begin
      if (i < want.size() && j < got.size() && want[i] == got[j]) begin
        i++;
        j++;
      end else if (j >= got.size() || (i < want.size() && want[i] < got[j])) begin
        if (missing < 3)
          fail($sformatf("%s: expected record not received: %s", what, fields(want[i])));
        missing++;
        i++;
      end else begin
        if (extra < 3)
          fail($sformatf("%s: unexpected record received: %s", what, fields(got[j])));
        extra++;
        j++;
      end
    end
    if (missing != 0 || extra != 0)
      fail($sformatf("%s: %0d records expected, %0d received, %0d missing, %0d unexpected, %0d set aside by parity so far",
                     what, want.size(), got.size(), missing, extra, records_discarded));
    else
      note($sformatf("%s: %0d records match", what, got.size()));
  endfunction

  task automatic expect_records(input string what);
    wait_records(600, 30000 + 20 * expected.size());
    compare_records(what, '1);
    expected.delete();
    received.delete();
  endtask

  // Test cases
  logic [23:0] case_regs [0:255];
  logic [31:0] case_info [0:7];
  logic [95:0] case_records [0:MAX_RECORDS-1];
  logic [31:0] case_length [0:MAX_FRAMES*MAX_LINES];
  bit          case_short_lines;
  int          case_lines;
  int          case_frames;
  int          case_record_count;
  logic [31:0] case_drops;
  int          case_write_line;
  int          group_first [0:MAX_FRAMES];

  task automatic load_case(input string name);
    string folder;
    int    index;
    int    file;
    folder = {case_root, "/", name};

    foreach (case_info[k])
      case_info[k] = 32'h0000_0000;
    foreach (case_regs[k])
      case_regs[k] = 24'hFEFEFE;
    foreach (case_records[k])
      case_records[k] = '1;
    $readmemh({folder, "/info.hex"}, case_info);
    $readmemh({folder, "/regs.hex"}, case_regs);
    case_lines = int'(case_info[0]);
    case_record_count = int'(case_info[1]);
    case_drops = case_info[2];
    case_frames = int'(case_info[3]);
    case_write_line = int'(case_info[4]);
    if (case_lines < 3 || case_lines > MAX_LINES || case_frames < 1 || case_frames > MAX_FRAMES
        || case_record_count > MAX_RECORDS) begin
      fail($sformatf("case %s: info.hex missing or out of range (lines %0d, frames %0d, records %0d)", name,
                     case_lines, case_frames, case_record_count));
      case_lines = 3;
      case_frames = 1;
      case_record_count = 0;
    end
    if (case_info[5] != 32'd3)
      note($sformatf("case %s was computed for WINDOW_W %0d", name, case_info[5]));

    for (int k = 0; k < case_frames * case_lines * LINE_WIDTH; k++)
      case_pixels[k] = 32'hDEAD_BEEF;
    $readmemh({folder, "/frame.hex"}, case_pixels);
    if (case_pixels[case_frames * case_lines * LINE_WIDTH - 1] === 32'hDEAD_BEEF)
      fail($sformatf("case %s: frame.hex is shorter than %0d frames of %0d lines", name, case_frames, case_lines));

    if (case_record_count > 0)
      $readmemh({folder, "/records.hex"}, case_records);
    if (case_record_count > 0 && case_records[case_record_count - 1] === '1)
      fail($sformatf("case %s: records.hex holds fewer than %0d records", name, case_record_count));

    // line lengths, every line full when length.hex is absent
    foreach (case_length[k])
      case_length[k] = 32'hDEAD_BEEF;
    file = $fopen({folder, "/length.hex"}, "r");
    case_short_lines = file != 0;
    if (case_short_lines) begin
      $fclose(file);
      $readmemh({folder, "/length.hex"}, case_length);
      for (int k = 0; k < case_frames * case_lines; k++) begin
        if (case_length[k] < 1 || case_length[k] > LINE_WIDTH) begin
          fail($sformatf("case %s: length.hex word %0d is 0x%08h, not a line length", name, k, case_length[k]));
          case_length[k] = LINE_WIDTH;
        end
      end
      if (case_length[case_frames * case_lines] !== 32'hDEAD_BEEF)
        fail($sformatf("case %s: length.hex holds more than %0d lines", name, case_frames * case_lines));
    end

    // register groups, one a frame
    index = 0;
    for (int group = 0; group < MAX_FRAMES; group++) begin
      group_first[group] = index;
      if (group < case_frames) begin
        while (index < 255 && case_regs[index] != 24'hFFFFFF && case_regs[index] != 24'hFEFEFE)
          index++;
        if (case_regs[index] != 24'hFFFFFF)
          fail($sformatf("case %s: register group %0d is not ended by ffffff", name, group));
        index++;
      end
    end
    group_first[MAX_FRAMES] = index;
  endtask

  // Group 0 acts on the reset values, so every other setting goes back to its reset value
  task automatic apply_first_group();
    logic [15:0] wanted [0:127];
    for (int address = 0; address < 128; address++)
      wanted[address] = reset_value(7'(address));
    for (int k = group_first[0]; case_regs[k] != 24'hFFFFFF; k++)
      wanted[case_regs[k][22:16]] = case_regs[k][15:0];
    for (int address = int'(REG_CORE_TH); address <= int'(REG_PLANE_DELAY); address++)
      if (live[address] != wanted[address])
        spi_write(7'(address), wanted[address]);
  endtask

  task automatic apply_group(input int group);
    for (int k = group_first[group]; case_regs[k] != 24'hFFFFFF; k++)
      spi_write(case_regs[k][22:16], case_regs[k][15:0]);
  endtask

  function automatic bit group_empty(input int group);
    return case_regs[group_first[group]] == 24'hFFFFFF;
  endfunction

  // Expected records of one frame of the loaded case, or of all when frame is -1. The
  // parity bit follows the chip's own frame count, which starts at 0 after reset.
  function automatic void expect_case_frame(input int frame, input bit parity);
    for (int k = 0; k < case_record_count; k++) begin
      logic [95:0] record;
      record = case_records[k];
      if (frame < 0 || int'(record[92]) == (frame & 1)) begin
        if (frame >= 0)
          record[92] = parity;
        else
          record[92] = record[92] ^ parity;
        expected.push_back(record);
      end
    end
  endfunction

  // A case's own line lengths, each short line followed by the cam_lval low time that the
  // camera must keep for the completion, so that a line of n pixels and its gap last
  // 1,025 camera cycles
  task automatic use_case_lengths(input int frame);
    for (int line = 0; line < case_lines; line++) begin
      cam_line_length[line] = int'(case_length[frame * case_lines + line]);
      cam_line_gap[line] = LINE_WIDTH + 1 - cam_line_length[line];
    end
  endtask

  task automatic use_full_lines();
    foreach (cam_line_length[k]) begin
      cam_line_length[k] = LINE_WIDTH;
      cam_line_gap[k] = 0;
    end
  endtask

  // With stale_tail set, an empty frame and a background frame follow the case at once, so
  // the second one's SOF reloads the grading set of the case's last frame while that
  // frame's closures still wait
  bit stale_tail = 1'b0;

  // Runs every frame of a case back to back, with the register groups written mid-frame
  task automatic run_case(input string name, input bit check_drops);
    bit parity;
    int drops;
    load_case(name);
    apply_first_group();
    parity = parity_frames[0];
    for (int frame = 0; frame < case_frames; frame++) begin
      if (case_short_lines) begin
        wait (!camera_busy);
        use_case_lengths(frame);
      end
      start_frame(case_lines, frame * case_lines * LINE_WIDTH, 1'b0);
      if (frame + 1 < case_frames && !group_empty(frame + 1)) begin
        wait (cam_line == case_write_line && cam_column >= 600);
        apply_group(frame + 1);
        if (cam_line < 0 || cam_line > case_lines - 3)
          fail($sformatf("case %s: register group %0d was not written in time", name, frame + 1));
      end
    end
    if (stale_tail) begin
      wait (cam_line == 5);
      expect_register(REG_IRQ_STATUS, 16'h0000, {"case ", name, " before the stale reload"});
      start_frame(0, 0, 1'b1);
      start_frame(3, 0, 1'b1);
    end
    wait (!camera_busy);
    if (case_short_lines)
      use_full_lines();
    expect_case_frame(-1, parity);
    expect_records({"case ", name});
    if (check_drops && case_drops != 32'hFFFF_FFFF) begin
      read_register(REG_DROP_COUNT, drops);
      if (drops != int'(case_drops))
        fail($sformatf("case %s: DROP_COUNT %0d, expected %0d", name, drops, case_drops));
    end
  endtask

  // Resets
  task automatic pulse_rst_n(input real low_time);
    phase_check_on = 1'b0;
    cut_allowed = 1'b1;
    rst_n = 1'b0;
    #(low_time);
    if (rec_valid !== 1'b0 || rec_data !== 16'h0000 || irq !== 1'b0 || spi_miso !== 1'b0)
      fail($sformatf("outputs during rst_n: rec_valid %b rec_data %h irq %b spi_miso %b", rec_valid, rec_data, irq,
                     spi_miso));
    release_rst_n();
  endtask

  task automatic release_rst_n();
    wait (spi_cs_n);
    rst_n = 1'b1;
    receiver_flush();
    received.delete();
    forget_settings();
    accepted_frames = 0;
    parity_frames = 0;
    reset_seen = 1'b1;
  endtask

  task automatic settle_after_reset();
    repeat (8) @(posedge core_clk);
    receiver_flush();
    cut_allowed = 1'b0;
    phase_check_on = 1'b1;
  endtask

  // Reads the status and counts after a case and checks them against what was sent
  task automatic expect_quiet_status(input logic [15:0] allowed, input string what);
    logic [15:0] status;
    spi_read(REG_IRQ_STATUS, status);
    if ((status & ~allowed) != 16'h0000)
      fail($sformatf("%s: IRQ_STATUS 0x%04h", what, status));
  endtask

  // A mismatch is reported once, then the bench follows the chip's count
  task automatic expect_frame_count(input string what);
    int count;
    read_register(REG_FRAME_COUNT, count);
    if (count != accepted_frames % 65536)
      fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", what, count, accepted_frames % 65536));
    accepted_frames = count;
  endtask

  // Runs
  task automatic test_workload();
    int line_cycles;
    spi_write(REG_IRQ_ENABLE, 16'h000F);
    run_case("workload", 1'b1);
    expect_quiet_status(16'h0000, "workload");
    check_irq("workload");
    expect_frame_count("workload");
    expect_register(REG_RECORD_COUNT, 16'(case_record_count), "workload");
    read_register(REG_LINE_CYCLES, line_cycles);
    if (line_cycles < LINE_WIDTH)
      fail($sformatf("LINE_CYCLES %0d is below one cycle a column", line_cycles));
    $display("FIGURE line_cycles %0d", line_cycles);
  endtask

  // Lines back to back at 1,088 core cycles: 1,025 camera cycles (one of them blank) of
  // 9.2294 ns, a 108.35 MHz camera
  task automatic test_overdrive();
    int  line_cycles;
    real period;
    int  blank;
    if (!$value$plusargs("cam_period_ns=%f", period))
      period = core_period * 1088.0 / 1025.0;
    if (!$value$plusargs("cam_blank=%d", blank))
      blank = 1;
    cam_period = period;
    cam_blank = blank;
    cam_front = 1;
    cam_tail = 1;
    cam_vblank = 1;
    note($sformatf("camera at %0.4f ns with %0d blank cycles a line, %0.2f core cycles a line", cam_period, cam_blank,
                   (LINE_WIDTH + cam_blank) * cam_period / core_period));
    spi_write(REG_IRQ_ENABLE, 16'h000F);
    run_case("workload", 1'b1);
    expect_quiet_status(16'h0000, "overdrive");
    check_irq("overdrive");
    read_register(REG_LINE_CYCLES, line_cycles);
    note($sformatf("LINE_CYCLES %0d with the camera overdriven", line_cycles));
  endtask

  // FIFO overflow first, then the closure case, which must come out right after it
  task automatic test_closure();
    logic [15:0] unused;
    logic [15:0] value;

    // FIFO overflow from a camera far above the core rate
    cam_period = 4.0;
    send_background(2);
    cam_period = 10.0;
    repeat (800) @(posedge core_clk);
    expect_register(REG_IRQ_STATUS, IRQ_FIFO_OVF, "camera at 250 MHz");
    if (irq !== 1'b0)
      fail("irq high with FIFO_OVF masked");
    spi_write(REG_IRQ_ENABLE, IRQ_FIFO_OVF);
    if (irq !== 1'b1)
      fail("irq low with FIFO_OVF set and enabled");
    for (int edges = 8; edges < 24; edges += 5) begin
      spi_frame(1'b0, REG_IRQ_STATUS, 16'hFFFF, edges, spi_half, value);
      expect_register(REG_IRQ_STATUS, IRQ_FIFO_OVF, "IRQ_STATUS after a cut W1C");
    end
    spi_write(REG_IRQ_STATUS, ~IRQ_FIFO_OVF);
    expect_register(REG_IRQ_STATUS, IRQ_FIFO_OVF, "W1C of the other bits");
    spi_write(REG_IRQ_STATUS, IRQ_FIFO_OVF);
    expect_register(REG_IRQ_STATUS, 16'h0000, "W1C of FIFO_OVF");
    if (irq !== 1'b0)
      fail("irq high after W1C of FIFO_OVF");
    expect_frame_count("after the overflow");

    // A short line, then a line written whole while the core completes the short one with
    // BG_LEVEL pixels. Its 64 pixels and EOL fill the 64 FIFO rows and the head register
    // exactly, and the long tail lets the core take them before EOF, so no word is lost.
    // The wait covers the completion of that last line before the next frame starts.
    cam_line_length[1] = 100;
    cam_line_length[2] = 64;
    cam_tail = 900;
    send_background(3);
    cam_tail = 2;
    cam_line_length[1] = LINE_WIDTH;
    cam_line_length[2] = LINE_WIDTH;
    repeat (1200) @(posedge core_clk);
    expect_register(REG_IRQ_STATUS, 16'h0000, "FIFO filled to its last entry");
    expect_frame_count("FIFO filled to its last entry");

    spi_write(REG_IRQ_ENABLE, IRQ_DROP);
    if (irq !== 1'b0)
      fail("irq high before any drop");
    run_case("closure", 1'b1);
    expect_register(REG_IRQ_STATUS, IRQ_DROP, "closure");
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS.DROP set and enabled");
    expect_register(REG_RECORD_COUNT, 16'(case_record_count), "closure");

    // clear rules of IRQ_STATUS and DROP_COUNT
    spi_write(REG_IRQ_STATUS, ~IRQ_DROP);
    expect_register(REG_IRQ_STATUS, IRQ_DROP, "write of 0 to IRQ_STATUS.DROP");
    spi_write(REG_IRQ_ENABLE, ~IRQ_DROP);
    if (irq !== 1'b0)
      fail("irq high with DROP masked, six core cycles after the write");
    spi_write(REG_IRQ_ENABLE, 16'h000F);
    if (irq !== 1'b1)
      fail("irq low with DROP enabled, six core cycles after the write");
    spi_frame(1'b0, REG_IRQ_STATUS, IRQ_DROP, 23, spi_half, unused);
    expect_register(REG_IRQ_STATUS, IRQ_DROP, "W1C cut after 23 edges");
    spi_write(REG_IRQ_STATUS, IRQ_DROP);
    if (irq !== 1'b0)
      fail("irq high six core cycles after the W1C of DROP");
    expect_register(REG_IRQ_STATUS, 16'h0000, "W1C of IRQ_STATUS.DROP");
    spi_frame(1'b0, REG_DROP_COUNT, 16'h0000, 23, spi_half, unused);
    expect_register(REG_DROP_COUNT, 16'(case_drops), "DROP_COUNT after a write cut after 23 edges");
    spi_write(REG_DROP_COUNT, 16'h1234);
    expect_register(REG_DROP_COUNT, 16'h0000, "write to DROP_COUNT");

    // runs dropped between runs that continue, every label in use
    run_case("interleave", 1'b1);
    expect_register(REG_IRQ_STATUS, IRQ_DROP, "interleave");

    // W1C and DROP_COUNT writes meeting a drop, from rst_n each time. SPI frames start at
    // a fixed point of the core_clk cycle, with no random delay, so that every trial
    // repeats the first.
    spi_phase_random = 1'b0;
    test_meeting_rules();
    spi_phase_random = 1'b1;
  endtask

  // Requests that meet a drop in one core cycle

  // Core edges, counted for placing an SPI write on an exact cycle
  longint  core_edges = 0;
  longint  trial_origin = 0;
  realtime cam_rise_time = 0.0;
  longint  camera_phase = -1;

  always @(posedge core_clk)
    core_edges++;

  always @(posedge cam_clk)
    cam_rise_time = $realtime;

  // irq changes, as the core edge after the trial's reference edge on which each took place
  bit   irq_log_on = 1'b0;
  logic irq_before = 1'b0;
  int   irq_changes [$];

  always @(negedge core_clk) begin
    if (irq_log_on && irq !== irq_before)
      irq_changes.push_back(int'(core_edges - trial_origin));
    irq_before = irq;
  end

  // A drop's core cycle depends on where the camera FIFO's crossing falls, so every trial
  // starts on a core_clk edge at which cam_clk has the phase that it had at the first one.
  // With periods of 8.696 and 10 ns that phase comes back every 1,250 core cycles.
  task automatic wait_camera_phase();
    longint phase;
    for (int waited = 0; waited < 4000; waited++) begin
      @(negedge core_clk);
      phase = (longint'($realtime * 1000.0) - longint'(cam_rise_time * 1000.0)) % longint'(cam_period * 1000.0);
      if (camera_phase < 0)
        camera_phase = phase;
      if (phase == camera_phase) begin
        trial_origin = core_edges;
        return;
      end
    end
    fail("no core_clk edge within 4,000 repeats the cam_clk phase of the first drop trial");
    trial_origin = core_edges;
  endtask

  // Writes start half a core cycle after the edge, which puts their 24th SPI edge about
  // 5 ns after a core_clk edge
  task automatic wait_core_edge(input int target);
    if (core_edges - trial_origin >= target)
      fail($sformatf("write for core edge %0d placed too late, at edge %0d", target, core_edges - trial_origin));
    while (core_edges - trial_origin < target)
      @(negedge core_clk);
  endtask

  function automatic string edge_list(input int edges [$]);
    string text;
    if (edges.size() == 0)
      return "none";
    text = $sformatf("%0d", edges[0]);
    for (int k = 1; k < edges.size(); k++)
      text = {text, $sformatf(", %0d", edges[k])};
    return text;
  endfunction

  // Keeps the first dots of the closure case's drop line and turns the others to
  // background, so that a trial has as many drops as dots
  localparam int DROP_LINE = 4;

  task automatic keep_drop_dots(input int count);
    int kept;
    kept = 0;
    for (int column = 0; column < LINE_WIDTH; column++) begin
      if (case_pixels[DROP_LINE * LINE_WIDTH + column] != BACKGROUND) begin
        if (kept < count)
          kept++;
        else
          case_pixels[DROP_LINE * LINE_WIDTH + column] = BACKGROUND;
      end
    end
    if (kept != count)
      fail($sformatf("closure case: %0d dots on line %0d, %0d wanted", kept, DROP_LINE, count));
  endtask

  // One reproduction of the drop scene from rst_n, with one SPI write started on a given
  // core edge after the reference edge, or none when the edge is negative
  task automatic drop_trial(input int write_edge, input logic [6:0] address, input logic [15:0] data,
                            output logic [15:0] status, output logic [15:0] drops);
    logic [15:0] unused;
    wait_camera_phase();
    pulse_rst_n(5.0 * core_period);
    settle_after_reset();
    @(negedge core_clk);
    irq_changes.delete();
    irq_log_on = 1'b1;
    spi_write(REG_IRQ_ENABLE, IRQ_DROP);
    apply_first_group();
    start_frame(DROP_LINE + 3, 0, 1'b0);
    if (write_edge >= 0) begin
      wait_core_edge(write_edge);
      spi_frame(1'b0, address, data, 24, spi_half, unused);
    end
    wait (!camera_busy);
    repeat (20) @(posedge core_clk);
    irq_log_on = 1'b0;
    spi_read(REG_IRQ_STATUS, status);
    spi_read(REG_DROP_COUNT, drops);
  endtask

  // Core cycles from the start of a write frame to the edge on which it acts, seen on irq
  task automatic write_latency(input logic [6:0] address, input logic [15:0] data, output int latency);
    real last_edge;
    @(negedge core_clk);
    trial_origin = core_edges;
    irq_changes.delete();
    irq_log_on = 1'b1;
    spi_write(address, data);
    repeat (8) @(negedge core_clk);
    irq_log_on = 1'b0;
    latency = -1;
    if (irq_changes.size() != 1)
      fail($sformatf("write of 0x%04h to register 0x%02h: irq changed on edges %s, once expected", data, address,
                     edge_list(irq_changes)));
    else
      latency = irq_changes[0] - 1;

    // five core cycles from the 24th edge at most
    last_edge = core_period / 2.0 + spi_half * 47.0;
    if (latency * core_period > last_edge + 5.0 * core_period)
      fail($sformatf("write of 0x%04h to register 0x%02h acted %0.1f core cycles after its 24th edge", data, address,
                     (latency * core_period - last_edge) / core_period));
  endtask

  task automatic expect_irq_changes(input int wanted [$], input string what);
    if (edge_list(irq_changes) != edge_list(wanted))
      fail($sformatf("%s: irq changed on core edges %s, expected %s", what, edge_list(irq_changes),
                     edge_list(wanted)));
  endtask

  task automatic test_meeting_rules();
    int          first_drop;
    int          second_drop;
    int          latency;
    int          other_latency;
    logic [15:0] status;
    logic [15:0] drops;
    string       what;

    load_case("closure");
    keep_drop_dots(2);

    // two drops, the first seen as irq rising
    drop_trial(-1, REG_IRQ_STATUS, 16'h0000, status, drops);
    first_drop = -1;
    if (irq_changes.size() != 1)
      fail($sformatf("drop scene: irq changed on core edges %s, rising once expected", edge_list(irq_changes)));
    else
      first_drop = irq_changes[0] - 1;
    if (status != IRQ_DROP || drops != 16'd2)
      fail($sformatf("drop scene: IRQ_STATUS 0x%04h and DROP_COUNT %0d, expected 0x0001 and 2", status, drops));

    // write latency, measured on IRQ_ENABLE and on a W1C, which must agree
    write_latency(REG_IRQ_ENABLE, 16'h0000, latency);
    write_latency(REG_IRQ_ENABLE, IRQ_DROP, other_latency);
    if (other_latency != latency)
      fail($sformatf("IRQ_ENABLE writes acted %0d and %0d core cycles after the frame started", latency,
                     other_latency));
    write_latency(REG_IRQ_STATUS, IRQ_DROP, other_latency);
    if (other_latency != latency)
      fail($sformatf("a W1C acted %0d core cycles after the frame started, an IRQ_ENABLE write %0d", other_latency,
                     latency));
    note($sformatf("first drop on core edge %0d of the trial, writes act %0d core cycles after their frame starts",
                   first_drop, latency));
    if (first_drop < 0 || latency < 0)
      return;

    // second drop, seen behind a W1C one cycle after the first
    drop_trial(first_drop + 1 - latency, REG_IRQ_STATUS, IRQ_DROP, status, drops);
    second_drop = -1;
    if (irq_changes.size() != 3 || irq_changes[0] != first_drop + 1 || irq_changes[1] != first_drop + 2)
      fail($sformatf("W1C one cycle after the first drop: irq changed on core edges %s, expected %0d, %0d and one more",
                     edge_list(irq_changes), first_drop + 1, first_drop + 2));
    else
      second_drop = irq_changes[2] - 1;
    if (second_drop < 0)
      return;
    note($sformatf("second drop on core edge %0d", second_drop));

    // W1C of DROP one cycle before the second drop, in the same cycle and one cycle after.
    // The first drop has set the bit already, so irq shows a clear before the set as a
    // one-cycle dip and a clear after it as a fall.
    for (int offset = -1; offset <= 1; offset++) begin
      int wanted [$];
      what = $sformatf("W1C of IRQ_STATUS.DROP %0d core cycles from the drop that sets it", offset);
      drop_trial(second_drop + offset - latency, REG_IRQ_STATUS, IRQ_DROP, status, drops);
      wanted = '{first_drop + 1};
      if (offset < 0)
        wanted = '{first_drop + 1, second_drop, second_drop + 1};
      if (offset > 0)
        wanted = '{first_drop + 1, second_drop + 2};
      note($sformatf("%s: irq changed on core edges %s, then IRQ_STATUS 0x%04h", what, edge_list(irq_changes), status));
      expect_irq_changes(wanted, what);
      if (status != (offset > 0 ? 16'h0000 : IRQ_DROP) || drops != 16'd2)
        fail($sformatf("%s: IRQ_STATUS 0x%04h and DROP_COUNT %0d afterwards", what, status, drops));
    end

    // DROP_COUNT written around a lone drop. The write is placed with the latency that irq
    // showed for the two IRQ registers, which holds only if every register takes its write
    // in the same cycle.
    keep_drop_dots(1);
    for (int offset = -1; offset <= 1; offset++) begin
      int wanted [$];
      what = $sformatf("write to DROP_COUNT %0d core cycles from a drop", offset);
      drop_trial(first_drop + offset - latency, REG_DROP_COUNT, 16'hFFFF, status, drops);
      wanted = '{first_drop + 1};
      note($sformatf("%s: irq changed on core edges %s, then IRQ_STATUS 0x%04h, DROP_COUNT %0d", what,
                     edge_list(irq_changes), status, drops));
      expect_irq_changes(wanted, what);
      if (status != IRQ_DROP || drops != (offset < 0 ? 16'd1 : 16'd0))
        fail($sformatf("%s: IRQ_STATUS 0x%04h and DROP_COUNT %0d afterwards, expected 0x0001 and %0d", what, status,
                       drops, offset < 0 ? 1 : 0));
    end
  endtask

  // Junk pixels beyond 1,024 on two lines must be dropped
  task automatic test_merge();
    cam_line_length[5] = 1100;
    cam_line_length[6] = 1030;
    run_case("merge", 1'b1);
    expect_quiet_status(16'h0000, "merge");
    run_case("storm", 1'b1);
    expect_quiet_status(16'h0000, "storm");
    run_case("crowd", 1'b1);
    expect_quiet_status(16'h0000, "crowd");

    // The short-line case shares this run because the sign-off bench is held to twelve runs
    test_short_lines();
  endtask

  // Short lines through defects, with the least blanking the camera may keep: one low
  // cycle after a full line and 1,024 - n + 1 after a line of n pixels
  task automatic test_short_lines();
    int records_before;
    int records_after;
    int line_cycles;
    cam_blank = 1;
    cam_front = 1;
    cam_tail = 1;
    cam_vblank = 1;
    spi_write(REG_DROP_COUNT, 16'h0000);
    spi_write(REG_LINE_CYCLES, 16'h0000);
    spi_write(REG_IRQ_STATUS, 16'h000F);
    read_register(REG_RECORD_COUNT, records_before);

    run_case("shortline", 1'b1);
    expect_quiet_status(16'h0000, "shortline");
    expect_frame_count("shortline");
    read_register(REG_RECORD_COUNT, records_after);
    if ((records_after - records_before + 65536) % 65536 != case_record_count)
      fail($sformatf("shortline: RECORD_COUNT went from %0d to %0d, expected %0d more", records_before, records_after,
                     case_record_count));
    read_register(REG_LINE_CYCLES, line_cycles);
    if (line_cycles < LINE_WIDTH || line_cycles > 1088)
      fail($sformatf("shortline: LINE_CYCLES %0d, expected 1,024 to 1,088", line_cycles));
    note($sformatf("LINE_CYCLES %0d with short lines", line_cycles));

    cam_blank = 16;
    cam_front = 2;
    cam_tail = 2;
    cam_vblank = 4;
  endtask

  task automatic test_grow();
    run_case("grow", 1'b1);
    expect_quiet_status(16'h0000, "grow");
  endtask

  task automatic test_delays();
    run_case("delays", 1'b1);
    expect_quiet_status(16'h0000, "delays");
    expect_frame_count("delays");
  endtask

  task automatic test_depth();
    run_case("depth", 1'b1);
    expect_quiet_status(16'h0000, "depth");
  endtask

  task automatic test_framend();
    cam_vblank = 1;
    cam_front = 1;
    run_case("framend", 1'b1);
    expect_quiet_status(16'h0000, "framend");
    expect_frame_count("framend");
  endtask

  // Each frame's own grading, then the last frame's set reloaded while its records wait
  task automatic test_gradeframe();
    cam_vblank = 1;
    cam_front = 1;
    spi_write(REG_IRQ_ENABLE, IRQ_GRADE_STALE);
    stale_tail = 1'b1;
    run_case("gradeframe", 1'b1);
    stale_tail = 1'b0;
    expect_register(REG_IRQ_STATUS, IRQ_GRADE_STALE, "stale reload");
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS.GRADE_STALE set and enabled");
    expect_frame_count("gradeframe");
  endtask

  // SPI frames and the register file
  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] pattern;
    int          line_cycles;
    int          untouched [$];

    // a write, then a read, as the first frame after rst_n
    pulse_rst_n(40.0);
    #0.5;
    spi_phase_random = 1'b0;
    spi_write(REG_CORE_TH, 16'h005A);
    spi_phase_random = 1'b1;
    settle_after_reset();
    expect_register(REG_CORE_TH, 16'h005A, "write as the first frame after rst_n");
    pulse_rst_n(40.0);
    #0.5;
    spi_phase_random = 1'b0;
    expect_register(REG_ID, CHIP_ID, "read as the first frame after rst_n");
    spi_phase_random = 1'b1;
    settle_after_reset();
    expect_register(REG_CORE_TH, reset_value(REG_CORE_TH), "CORE_TH after rst_n");

    // reset values of every register and of unlisted addresses next to them
    for (int address = 0; address < 32; address++)
      expect_register(7'(address), reset_value(7'(address)), "reset value");
    for (int address = 32; address < 128; address += 19)
      expect_register(7'(address), 16'h0000, "unlisted address");

    // every stored bit written and read back
    for (int address = 0; address < 128; address++) begin
      logic [15:0] bits;
      bits = stored_bits(7'(address));
      if (bits == 16'h0000 || address == int'(REG_CTRL))
        continue;
      spi_write(7'(address), 16'hFFFF);
      expect_register(7'(address), bits, "all ones");
      pattern = 16'($urandom);
      spi_write(7'(address), pattern);
      expect_register(7'(address), pattern & bits, "random pattern");
      spi_write(7'(address), reset_value(7'(address)));
    end
    spi_write(REG_CTRL, 16'hFFF3);
    expect_register(REG_CTRL, 16'h0003, "CTRL with both resets");
    spi_write(REG_CTRL, 16'h0000);
    expect_register(REG_CTRL, 16'h0000, "CTRL cleared");
    parity_frames = 0;

    // writes to read-only registers and to unlisted addresses, aliases of the listed ones
    // among them, change nothing
    untouched = '{0, 2, 7, 8, 9, 10, 15, 27, 31, 32, 33, 35, 36, 37, 38, 48, 58, 63, 65, 67, 80, 90, 97, 112, 122, 127};
    foreach (untouched[k])
      spi_write(7'(untouched[k]), 16'($urandom) | 16'h0007);
    for (int address = 0; address < 32; address++)
      expect_register(7'(address), reset_value(7'(address)), "after writes to read-only and unlisted addresses");
    foreach (untouched[k])
      if (untouched[k] >= 32)
        expect_register(7'(untouched[k]), 16'h0000, "unlisted address after a write");

    // reads at phases across a core_clk period
    spi_phase_random = 1'b0;
    for (int step = 0; step < 16; step++) begin
      #(step * core_period / 16.0 + 0.001);
      expect_register(REG_ID, CHIP_ID, "phase sweep");
    end
    spi_phase_random = 1'b1;

    // frames cut by spi_cs_n after every edge count
    spi_write(REG_CORE_TH, 16'h0041);
    for (int edges = 0; edges < 24; edges++) begin
      spi_frame(1'b0, REG_CORE_TH, 16'h00A5, edges, (edges % 2 == 1) ? spi_half / 2.0 : spi_half, value);
      expect_register(REG_CORE_TH, 16'h0041, $sformatf("write cut after %0d edges", edges));
    end
    for (int edges = 0; edges < 32; edges++) begin
      spi_frame(1'b1, REG_BG_LEVEL, 16'h0000, edges, (edges % 2 == 1) ? spi_half / 2.0 : spi_half, value);
      expect_register(REG_BG_LEVEL, 16'h00C8, $sformatf("read after a read cut after %0d edges", edges));
    end

    // a write with extra clocks, and spi_cs_n rising half a clock after the 24th edge
    spi_frame(1'b0, REG_CORE_TH, 16'h0033, 32, spi_half, value);
    expect_register(REG_CORE_TH, 16'h0033, "write with 32 clocks");
    spi_frame(1'b0, REG_CORE_TH, 16'h0022, 24, spi_half, value);
    spi_frame(1'b0, REG_HALO_C_TH, 16'h0066, 24, spi_half, value);
    expect_register(REG_CORE_TH, 16'h0022, "spi_cs_n rising half a clock after the 24th edge");
    expect_register(REG_HALO_C_TH, 16'h0066, "spi_cs_n rising half a clock after the 24th edge");
    live[REG_CORE_TH] = 16'h0022;
    live[REG_HALO_C_TH] = 16'h0066;

    // a long line and a short one, then LINE_CYCLES kept by cut writes and cleared by a
    // full one. The short line is the frame's last, because its completion with BG_LEVEL
    // pixels stops the FIFO reads for 324 cycles and would overflow the FIFO with a line
    // following at once.
    cam_line_length[1] = 1100;
    cam_line_length[3] = 700;
    send_background(4);
    cam_line_length[1] = LINE_WIDTH;
    cam_line_length[3] = LINE_WIDTH;
    repeat (300) @(posedge core_clk);
    read_register(REG_LINE_CYCLES, line_cycles);
    if (line_cycles < LINE_WIDTH)
      fail($sformatf("LINE_CYCLES %0d after a background frame", line_cycles));
    for (int edges = 8; edges < 24; edges += 5) begin
      spi_frame(1'b0, REG_LINE_CYCLES, 16'h0000, edges, spi_half, value);
      expect_register(REG_LINE_CYCLES, 16'(line_cycles), "LINE_CYCLES after a cut write");
    end
    spi_write(REG_LINE_CYCLES, 16'hFFFF);
    expect_register(REG_LINE_CYCLES, 16'h0000, "write to LINE_CYCLES");
    expect_frame_count("after a short and a long line");
    expect_quiet_status(16'h0000, "background frames");
    expect_no_records(100, "background frames");
  endtask

  // BIST over SPI
  // Returns the core cycles from the start to the poll that saw BIST_DONE
  task automatic run_bist(output int cycles, input bit disturb);
    logic [15:0] status;
    realtime     start;
    bit          disturbed;
    spi_write(REG_CTRL, CAM_RST | PIPE_RST);
    spi_write(REG_CTRL, CAM_RST | PIPE_RST | BIST_START);
    start = $realtime;
    parity_frames = 0;
    disturbed = 1'b0;
    cycles = 0;
    status = 16'h0000;
    while (cycles < 40000) begin
      repeat (200) @(posedge core_clk);
      if (disturb && !disturbed && $realtime - start > 3000.0 * core_period) begin
        spi_write(REG_CTRL, CAM_RST | PIPE_RST | BIST_START);
        spi_write(REG_CTRL, 16'h0000);
        disturbed = 1'b1;
      end
      spi_read(REG_STATUS, status);
      cycles = int'(($realtime - start) / core_period);
      if ((status & BIST_DONE) != 0)
        break;
      if (status != BIST_BUSY)
        fail($sformatf("BIST running: STATUS 0x%04h", status));
    end
    if (status != (BIST_DONE | BIST_PASS))
      fail($sformatf("BIST: STATUS 0x%04h after %0d cycles", status, cycles));
    if (cycles < 10240)
      fail($sformatf("BIST done within %0d core cycles, fewer than the 10,240 operations of March C-", cycles));
    expect_register(REG_BIST_MAP, 16'h0FFF, "BIST pass map");
    expect_register_bits(REG_IRQ_STATUS, IRQ_BIST_DONE, IRQ_BIST_DONE, "BIST done interrupt");
    expect_register(REG_CTRL, CAM_RST | PIPE_RST, "CTRL after BIST, writes while busy ignored");
    spi_write(REG_IRQ_STATUS, IRQ_BIST_DONE);
    spi_write(REG_CTRL, 16'h0000);
  endtask

  task automatic test_bist();
    int first_cycles;
    int second_cycles;
    bit parity;

    // refused unless both CTRL resets are in the written value
    spi_write(REG_CTRL, BIST_START);
    expect_register(REG_STATUS, BIST_REFUSED, "BIST start with no reset");
    spi_write(REG_CTRL, CAM_RST | BIST_START);
    expect_register(REG_STATUS, BIST_REFUSED, "BIST start with CAM_RST alone");
    expect_register(REG_CTRL, CAM_RST, "CTRL after a refused start");
    spi_write(REG_CTRL, PIPE_RST);
    spi_write(REG_CTRL, PIPE_RST | BIST_START);
    expect_register(REG_STATUS, BIST_REFUSED, "BIST start with PIPE_RST alone");
    spi_write(REG_CTRL, 16'h0000);
    parity_frames = 0;

    // two runs, the second with a start and a CTRL write while busy
    spi_write(REG_IRQ_ENABLE, IRQ_BIST_DONE);
    run_bist(first_cycles, 1'b0);
    note($sformatf("BIST done within %0d core cycles", first_cycles));
    run_bist(second_cycles, 1'b1);
    if (second_cycles > first_cycles + 1500)
      fail($sformatf("a start while busy restarted the BIST: %0d cycles against %0d", second_cycles, first_cycles));
    check_irq("after BIST");

    // on macros the BIST has written, a start refused while streaming leaves the frame's
    // records unchanged
    spi_write(REG_IRQ_ENABLE, 16'h000F);
    load_case("depth");
    apply_first_group();
    parity = parity_frames[0];
    start_frame(case_lines, 0, 1'b0);
    wait (cam_line == 10 && cam_column >= 500);
    spi_write(REG_CTRL, BIST_START);
    expect_register(REG_STATUS, BIST_DONE | BIST_PASS | BIST_REFUSED, "BIST start while streaming");
    expect_register(REG_CTRL, 16'h0000, "CTRL after a start refused while streaming");
    wait (!camera_busy);
    expect_case_frame(-1, parity);
    expect_records("depth with a refused BIST start");
    expect_quiet_status(16'h0000, "depth after BIST");
  endtask

  // Resets
  task automatic wait_quiet(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge core_clk);
      quiet = (rec_valid === 1'b1) ? 0 : quiet + 1;
    end
  endtask

  // A CTRL reset at its minimum length: two back-to-back SPI writes
  task automatic ctrl_reset(input logic [15:0] bits);
    spi_write(REG_CTRL, bits);
    spi_write(REG_CTRL, 16'h0000);
    if ((bits & PIPE_RST) != 0)
      parity_frames = 0;
  endtask

  task automatic random_settings();
    spi_write(REG_CORE_TH, 16'($urandom_range(20, 120)));
    spi_write(REG_HALO_E_TH, 16'($urandom_range(100, 4000)));
    spi_write(REG_BG_LEVEL, 16'($urandom_range(150, 230)));
    spi_write(REG_PLANE_DELAY, 16'($urandom));
    spi_write(REG_IRQ_ENABLE, 16'($urandom));
  endtask

  task automatic expect_no_records(input int quiet_cycles, input string what);
    wait_quiet(quiet_cycles);
    if (received.size() != 0)
      fail($sformatf("%s: %0d records, none expected", what, received.size()));
    received.delete();
  endtask

  // rst_n while a record is on the port: neither it nor the queued records follow, and the
  // count restarts
  task automatic reset_during_record();
    load_case("closure");
    apply_first_group();
    start_frame(case_lines, 0, 1'b0);
    wait (rec_valid === 1'b1);
    repeat ($urandom_range(1, 10)) @(posedge core_clk);
    pulse_rst_n(40.0);
    settle_after_reset();
    cut_camera_after(1);
    expect_no_records(300, "after rst_n with a record on the port");
    expect_register(REG_RECORD_COUNT, 16'h0000, "RECORD_COUNT after rst_n with a record on the port");
    expect_frame_count("frame cut by rst_n with a record on the port");
  endtask

  // CAM_RST set and released with cam_clk stopped in mid-line. The camera side enters its
  // reset without a clock edge, so once the FIFO read side is released it finds nothing
  // stored, and nothing stale follows when the clock runs again.
  task automatic cam_reset_without_clock();
    spi_write(REG_IRQ_STATUS, 16'h000F);
    ctrl_reset(CAM_RST);
    start_frame(4, 0, 1'b1);
    wait (cam_line == 0 && cam_column >= 40);
    cam_clock_held = 1'b1;
    repeat (100) @(posedge core_clk);
    ctrl_reset(CAM_RST);
    repeat (200) @(posedge core_clk);
    expect_frame_count("CAM_RST with cam_clk stopped");
    cam_clock_held = 1'b0;
    cut_camera_after(1);
    send_background(1);
    repeat (200) @(posedge core_clk);
    expect_frame_count("after cam_clk restarts");
    expect_register(REG_IRQ_STATUS, 16'h0000, "after cam_clk restarts");
    expect_no_records(100, "after cam_clk restarts");
  endtask

  // rst_n released shortly before a rising edge of cam_clk. The camera side leaves reset on
  // the second edge and samples cam_fval on the third, where it is low for that one cycle,
  // so the frame that follows at once is taken.
  task automatic release_before_camera_edge(input real lead);
    camera_cycle();
    cam_fval = 1'b1;
    phase_check_on = 1'b0;
    cut_allowed = 1'b1;
    rst_n = 1'b0;
    repeat (5) @(posedge cam_clk);
    #(cam_period - lead);
    release_rst_n();
    repeat (2) @(posedge cam_clk);
    #(cam_drive_delay);
    cam_fval = 1'b0;
    start_frame(1, 0, 1'b1);
    settle_after_reset();
    wait (!camera_busy);
    repeat (100) @(posedge core_clk);
    expect_frame_count($sformatf("cam_fval low for one cycle after rst_n rose %0.1f ns before a cam_clk edge", lead));
  endtask

  // The first rise of rec_clk after rst_n, counted in core_clk edges. The divider waits
  // for the two edges of its reset synchronizer, and in test mode, where every reset
  // follows rst_n alone, toggles on the first edge.
  task automatic rec_clk_release(input bit scan_test, input int first_edge);
    int rise_edge;
    phase_check_on = 1'b0;
    cut_allowed = 1'b1;
    rst_n = 1'b0;
    repeat (5) @(posedge core_clk);
    test_mode = scan_test;
    repeat (5) @(posedge core_clk);
    if (rec_clk !== 1'b0 || rec_valid !== 1'b0 || rec_data[15:8] !== 8'h00 || irq !== 1'b0)
      fail($sformatf("outputs during rst_n with test_mode %b: rec_clk %b rec_valid %b rec_data %h irq %b", scan_test,
                     rec_clk, rec_valid, rec_data, irq));
    @(negedge core_clk);
    #(core_period / 4.0);
    release_rst_n();
    rise_edge = 0;
    for (int edge_number = 1; edge_number <= 5 && rise_edge == 0; edge_number++) begin
      @(posedge core_clk);
      #(core_period / 4.0);
      if (rec_clk === 1'b1)
        rise_edge = edge_number;
    end
    if (rise_edge != first_edge)
      fail($sformatf("rec_clk first rose on core_clk edge %0d after rst_n with test_mode %b, expected edge %0d",
                     rise_edge, scan_test, first_edge));
  endtask

  task automatic test_resets();
    int          line;
    int          column;
    int          count;
    logic [15:0] value;

    // rst_n in mid-frame from a random state, an SPI write in the first cycle after it,
    // and the rest of the running frame skipped
    random_settings();
    load_case("merge");
    line = $urandom_range(2, 5);
    column = $urandom_range(0, 1023);
    start_frame(case_lines, 0, 1'b0);
    wait (cam_line == line && cam_column >= column);
    pulse_rst_n(40.0);
    #0.5;
    spi_phase_random = 1'b0;
    spi_write(REG_CURV_TH, 16'h0100);
    spi_phase_random = 1'b1;
    settle_after_reset();
    cut_camera_after(1);
    expect_register(REG_CURV_TH, 16'h0100, "write in the first cycle after rst_n");
    expect_register(REG_CORE_TH, 16'h003C, "CORE_TH after rst_n");
    expect_no_records(300, "rest of a frame cut by rst_n");
    expect_frame_count("frame cut by rst_n");

    // both CTRL resets together in mid-frame, then rst_n while both are held
    start_frame(4, 0, 1'b1);
    wait (cam_line == 1 && cam_column >= 100);
    cut_allowed = 1'b1;
    ctrl_reset(CAM_RST | PIPE_RST);
    repeat (20) @(posedge core_clk);
    receiver_flush();
    cut_allowed = 1'b0;
    spi_write(REG_CTRL, CAM_RST | PIPE_RST);
    pulse_rst_n(40.0);
    settle_after_reset();
    expect_register(REG_CTRL, 16'h0000, "CTRL after rst_n");
    cut_camera_after(1);
    send_background(1);
    repeat (200) @(posedge core_clk);
    expect_frame_count("after the CTRL resets and rst_n");

    // first frame after each CTRL reset ends: cam_fval rises at growing delays after the
    // 24th edge of the releasing write, and a frame is taken whole or skipped whole
    cam_front = 1;
    for (int step = 0; step < 12; step++) begin
      real         delay;
      logic [15:0] bits;
      int          previous_count;
      delay = (step % 6 == 5) ? 300.0 : (step % 6) * 15.0;
      bits = step < 6 ? CAM_RST : PIPE_RST;
      read_register(REG_FRAME_COUNT, previous_count);
      spi_write(REG_CTRL, bits);
      if ((bits & PIPE_RST) != 0)
        parity_frames = 0;
      spi_edges = 0;
      fork
        begin
          wait (spi_edges == 24);
          #(delay);
          start_frame(1, 0, 1'b1);
        end
        spi_frame(1'b0, REG_CTRL, 16'h0000, 24, spi_half, value);
      join
      wait (!camera_busy);
      repeat (100) @(posedge core_clk);
      read_register(REG_FRAME_COUNT, count);
      note($sformatf("frame %0.1f ns after the last edge of the write releasing %s: %s", delay,
                     bits == CAM_RST ? "CAM_RST" : "PIPE_RST", count == previous_count + 1 ? "taken" : "skipped"));
      if (count != previous_count + 1) begin
        accepted_frames--;
        parity_frames--;
      end
      if (count != previous_count + 1 && !(count == previous_count && delay < 100.0))
        fail($sformatf("FRAME_COUNT %0d before and %0d after one frame", previous_count, count));
    end
    cam_front = 2;
    expect_frame_count("after the release sweep");

    // rst_n edge swept over camera and core phases while a line streams
    for (int step = 0; step < 6; step++) begin
      start_frame(1, 0, 1'b1);
      wait (cam_line == 0 && cam_column >= 300);
      #(step * 3.4);
      pulse_rst_n(40.0);
      settle_after_reset();
      wait (!camera_busy);
      send_background(1);
      repeat (100) @(posedge core_clk);
      expect_frame_count($sformatf("rst_n sweep step %0d", step));
      expect_register(REG_IRQ_STATUS, 16'h0000, $sformatf("rst_n sweep step %0d", step));
    end

    // CAM_RST and PIPE_RST edges swept the same way, through the start of the SPI write
    spi_phase_random = 1'b0;
    for (int step = 0; step < 6; step++) begin
      spi_write(REG_IRQ_STATUS, 16'h000F);
      start_frame(1, 0, 1'b1);
      wait (cam_line == 0 && cam_column >= 100);
      #(step * 3.4);
      cut_allowed = 1'b1;
      ctrl_reset(step % 2 == 1 ? PIPE_RST : CAM_RST);
      cut_allowed = 1'b0;
      wait (!camera_busy);
      send_background(1);
      repeat (100) @(posedge core_clk);
      expect_frame_count($sformatf("CTRL reset sweep step %0d", step));
      expect_register(REG_IRQ_STATUS, 16'h0000, $sformatf("CTRL reset sweep step %0d", step));
    end
    spi_phase_random = 1'b1;
    expect_no_records(100, "background frames");

    // the first frame after a PIPE_RST with the camera idle, every label free, and the
    // counts since an rst_n that cut a record on the port
    reset_during_record();
    ctrl_reset(PIPE_RST);
    run_case("closure", 1'b1);
    expect_frame_count("after PIPE_RST with the camera idle");
    expect_register(REG_RECORD_COUNT, 16'(case_record_count), "after the sweeps");
    spi_write(REG_DROP_COUNT, 16'h0000);
    spi_write(REG_IRQ_STATUS, 16'h000F);

    // PIPE_RST alone in mid-frame: nothing more from that frame, and every label free for
    // the frame that follows at once
    load_case("merge");
    apply_first_group();
    line = $urandom_range(2, 5);
    start_frame(case_lines, 0, 1'b0);
    wait (cam_line == line && cam_column >= 500);
    cut_allowed = 1'b1;
    ctrl_reset(PIPE_RST);
    repeat (20) @(posedge core_clk);
    receiver_flush();
    received.delete();
    cut_allowed = 1'b0;
    cut_camera_after(1);
    if (received.size() != 0)
      fail($sformatf("%0d records after PIPE_RST from the frame it cut", received.size()));
    received.delete();
    run_case("closure", 1'b1);
    spi_write(REG_DROP_COUNT, 16'h0000);
    spi_write(REG_IRQ_STATUS, 16'h000F);

    // CAM_RST alone in mid-frame. The cut frame's open defects close at the next SOF and
    // return their labels, and their records, with the cut frame's parity, are set aside.
    load_case("merge");
    apply_first_group();
    line = $urandom_range(2, 5);
    start_frame(case_lines, 0, 1'b0);
    wait (cam_line == line && cam_column >= 700);
    ctrl_reset(CAM_RST);
    cut_camera_after(1);
    wait_quiet(300);
    received.delete();
    discard_parity = 1 - parity_frames % 2;
    run_case("closure", 1'b1);
    discard_parity = -1;
    expect_frame_count("after CAM_RST");

    cam_reset_without_clock();
    release_before_camera_edge(1.5);
    release_before_camera_edge(4.0);

    // test mode with scan_en low, entered and left while rst_n is low
    rec_clk_release(1'b0, 3);
    rec_clk_release(1'b1, 1);
    rec_clk_release(1'b0, 3);
    settle_after_reset();
    expect_register(REG_ID, CHIP_ID, "after test mode");
    send_background(1);
    repeat (100) @(posedge core_clk);
    expect_frame_count("after test mode");
  endtask

  // Main sequence
  initial begin
    real period;
    forget_settings();
    use_full_lines();
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if ($value$plusargs("cases=%s", case_root))
      ;
    void'($urandom(seed));
    case (test_name)
      "workload":   timeout_us = 1500.0;
      "overdrive":  timeout_us = 1500.0;
      "closure":    timeout_us = 2500.0;
      "merge":      timeout_us = 2500.0;
      "spi":        timeout_us = 3000.0;
      "resets":     timeout_us = 6000.0;
      "framend":    timeout_us = 2000.0;
      "gradeframe": timeout_us = 2000.0;
      default:      timeout_us = 1500.0;
    endcase
    if ($value$plusargs("timeout_us=%f", period))
      timeout_us = period;
    note($sformatf("test %s seed %0d core_clk %0.3f ns", test_name, seed, core_period));
    clocks_on = 1'b1;

    // power-on reset
    #(50.0 + $urandom_range(0, 9999) / 1000.0);
    rst_n = 1'b1;
    reset_seen = 1'b1;
    settle_after_reset();

    case (test_name)
      "workload":   test_workload();
      "overdrive":  test_overdrive();
      "closure":    test_closure();
      "merge":      test_merge();
      "grow":       test_grow();
      "delays":     test_delays();
      "depth":      test_depth();
      "framend":    test_framend();
      "gradeframe": test_gradeframe();
      "spi":        test_spi();
      "bist":       test_bist();
      "resets":     test_resets();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (rec_clk_rises == 0)
      fail("rec_clk never rose");
    note($sformatf("%0d records seen on the port, %0d set aside by parity", records_seen, records_discarded));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  end

endmodule
