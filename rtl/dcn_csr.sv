// Control and status registers
module dcn_csr (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_open,

  // AXI4-Lite slave
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // Engine levels, read on this clock
  input  logic        engine_reset,
  input  logic        job_busy,
  input  logic        bist_busy,
  input  logic [31:0] issue_count,
  input  logic [23:0] bist_result,

  // Engine commands
  output logic        start_pulse,
  output logic        bist_start_pulse,
  output logic [7:0]  strips_m1,
  output logic [4:0]  passes_m1,
  output logic [23:0] bist_mask
);

  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] JOB = 10'h002;
  localparam logic [9:0] ISSUE_CYCLES = 10'h003;
  localparam logic [9:0] BIST_MASK = 10'h004;
  localparam logic [9:0] BIST_FAIL = 10'h005;

  logic        write_ready;
  logic        bvalid;
  logic        read_ready;
  logic        rvalid;
  logic [31:0] rdata;
  logic        irq_level;

  logic        irq_enable;
  logic        done;
  logic        bist_done;
  logic        aborted;
  logic        job_pending;
  logic        job_seen;
  logic        bist_pending;
  logic        bist_seen;
  logic [31:0] issue_cycles;
  logic [23:0] bist_fail;

  logic        write_fire;
  logic        read_fire;
  logic [9:0]  write_index;
  logic [9:0]  read_index;
  logic [23:0] byte_mask;
  logic        busy;
  logic        bist_running;
  logic        control_write;
  logic        status_clear;
  logic        start_accept;
  logic        bist_accept;
  logic        job_ended;
  logic        bist_ended;
  logic        abort_seen;
  logic [31:0] status_word;
  logic [31:0] read_word;

  // Decode the transfers
  assign write_fire = write_ready & port_open;
  assign read_fire = read_ready & port_open;
  assign write_index = s_axil_awaddr[11:2];
  assign read_index = s_axil_araddr[11:2];
  assign byte_mask = {{8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};

  // Raise both write readies together once address and data wait
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ready <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & !write_ready & !bvalid;
      if (write_fire) begin
        bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  // Accept a read address once no read data waits
  always_ff @(posedge clk) begin
    if (reset) begin
      read_ready <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_ready <= s_axil_arvalid & !read_ready & !rvalid;
      if (read_fire) begin
        rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // Track the engine as this domain sees it
  assign busy = job_pending | job_seen;
  assign bist_running = bist_pending | bist_seen;
  assign job_ended = job_seen & !job_busy & !engine_reset;
  assign bist_ended = bist_seen & !bist_busy & !engine_reset;
  assign abort_seen = engine_reset & (busy | bist_running);

  // Take START and BIST_START only when the engine is idle and out of reset
  assign control_write = write_fire & (write_index == CONTROL) & s_axil_wstrb[0];
  assign start_accept = control_write & s_axil_wdata[0] & !busy & !bist_running & !engine_reset;
  assign bist_accept = control_write & s_axil_wdata[1] & !s_axil_wdata[0] & !busy & !bist_running & !engine_reset;
  assign status_clear = write_fire & (write_index == STATUS) & s_axil_wstrb[0];

  // Drop the busy levels at the first edge that sees an engine reset, so that one reset sets ABORTED once
  always_ff @(posedge clk) begin
    if (reset) begin
      start_pulse <= 1'b0;
      bist_start_pulse <= 1'b0;
      job_pending <= 1'b0;
      job_seen <= 1'b0;
      bist_pending <= 1'b0;
      bist_seen <= 1'b0;
    end else begin
      start_pulse <= start_accept;
      bist_start_pulse <= bist_accept;
      job_pending <= start_accept | (job_pending & !job_busy & !engine_reset);
      job_seen <= job_busy & !engine_reset;
      bist_pending <= bist_accept | (bist_pending & !bist_busy & !engine_reset);
      bist_seen <= bist_busy & !engine_reset;
    end
  end

  // Set the status events; a set wins over a clear at the same edge
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      bist_done <= 1'b0;
      aborted <= 1'b0;
    end else begin
      done <= job_ended | (done & !(status_clear & s_axil_wdata[4]));
      bist_done <= bist_ended | (bist_done & !(status_clear & s_axil_wdata[5]));
      aborted <= abort_seen | (aborted & !(status_clear & s_axil_wdata[6]));
    end
  end

  // Keep the figures of the last job and BIST that ended
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_cycles <= '0;
      bist_fail <= '0;
    end else begin
      if (job_ended) begin
        issue_cycles <= issue_count;
      end
      if (bist_ended) begin
        bist_fail <= bist_result;
      end
    end
  end

  // Write the read/write registers byte by byte
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_enable <= 1'b0;
      strips_m1 <= '0;
      passes_m1 <= '0;
      bist_mask <= '0;
    end else if (write_fire) begin
      if (control_write) begin
        irq_enable <= s_axil_wdata[4];
      end
      if (write_index == JOB) begin
        strips_m1 <= (s_axil_wdata[7:0] & byte_mask[7:0]) | (strips_m1 & ~byte_mask[7:0]);
        passes_m1 <= (s_axil_wdata[12:8] & byte_mask[12:8]) | (passes_m1 & ~byte_mask[12:8]);
      end
      if (write_index == BIST_MASK) begin
        bist_mask <= (s_axil_wdata[23:0] & byte_mask[23:0]) | (bist_mask & ~byte_mask[23:0]);
      end
    end
  end

  // Select the read word
  assign status_word = {25'd0, aborted, bist_done, done, 2'd0, bist_running, busy};

  always_comb begin
    case (read_index)
      CONTROL: read_word = {27'd0, irq_enable, 4'd0};
      STATUS: read_word = status_word;
      JOB: read_word = {19'd0, passes_m1, strips_m1};
      ISSUE_CYCLES: read_word = issue_cycles;
      BIST_MASK: read_word = {8'd0, bist_mask};
      BIST_FAIL: read_word = {8'd0, bist_fail};
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      rdata <= read_word;
    end
  end

  // Register the interrupt
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= irq_enable & (done | bist_done | aborted);
    end
  end

  // Close the handshake outputs while the domain is in reset
  assign s_axil_awready = write_ready & port_open;
  assign s_axil_wready = write_ready & port_open;
  assign s_axil_bvalid = bvalid & port_open;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = read_ready & port_open;
  assign s_axil_rvalid = rvalid & port_open;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rdata = rdata;
  assign irq = irq_level & port_open;

endmodule
