// ============================================================================
// reference_store.sv : reference phasor memories and read select
// ============================================================================
module reference_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_slot,
  input  logic        frame_valid,
  input  logic [10:0] frame_bin,
  input  logic        frame_first,
  input  logic [1:0]  frame_freq,
  input  logic        frame_ref_ok,
  input  logic        frame_phase_ok,
  input  logic [11:0] frame_i,
  input  logic [11:0] frame_q,
  input  logic        write_request,
  input  logic [9:0]  write_addr,
  input  logic [1:0]  write_freq,
  input  logic [63:0] write_data,
  output logic        ref_valid,
  output logic [10:0] ref_bin,
  output logic        ref_first,
  output logic [1:0]  ref_freq,
  output logic        ref_ok,
  output logic        ref_phase_ok,
  output logic [11:0] ref_sample_i,
  output logic [11:0] ref_sample_q,
  output logic [15:0] ref_i,
  output logic [15:0] ref_q
);

  logic [3:0]  read_request;
  logic [3:0]  read_done;
  logic [3:0]  write_select;
  logic [3:0]  enable;
  logic [9:0]  addr;
  logic [63:0] rdata   [4];
  logic [63:0] capture [4];
  logic        tag_valid;
  logic [10:0] tag_bin;
  logic        tag_first;
  logic [1:0]  tag_freq;
  logic        tag_ref_ok;
  logic        tag_phase_ok;
  logic [11:0] tag_i;
  logic [11:0] tag_q;
  logic [63:0] word;
  logic [31:0] phasor;

  // Access requests
  // Reads come straight from the framer on even bins and writes from the
  // update stage. Slot alignment keeps the two in opposite slots.
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      read_request[f] = frame_valid & ~frame_bin[0] & (frame_freq == 2'(f));
      write_select[f] = write_request & (write_freq == 2'(f));
    end
  end

  assign enable = read_request | write_select;
  assign addr   = write_request ? write_addr : frame_bin[10:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= read_request;
    end
  end

  // Reference macros, one per frequency
  sram_1024x64 u_ref0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read_slot (read_slot),
    .enable    (enable[0]),
    .write     (write_request),
    .addr      (addr),
    .wdata     (write_data),
    .rdata     (rdata[0])
  );

  sram_1024x64 u_ref1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read_slot (read_slot),
    .enable    (enable[1]),
    .write     (write_request),
    .addr      (addr),
    .wdata     (write_data),
    .rdata     (rdata[1])
  );

  sram_1024x64 u_ref2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read_slot (read_slot),
    .enable    (enable[2]),
    .write     (write_request),
    .addr      (addr),
    .wdata     (write_data),
    .rdata     (rdata[2])
  );

  sram_1024x64 u_ref3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read_slot (read_slot),
    .enable    (enable[3]),
    .write     (write_request),
    .addr      (addr),
    .wdata     (write_data),
    .rdata     (rdata[3])
  );

  // Capture registers beside the macros
  // Each bank is clocked only in the cycle after its own read, so the
  // three banks of the idle frequencies do not toggle during a trace.
  for (genvar f = 0; f < 4; f++) begin : g_bank
    logic        capture_clk;
    logic [63:0] bank;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_done[f]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      bank <= rdata[f];
    end

    assign capture[f] = bank;
  end

  // Tags to the capture cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid    <= 1'b0;
      tag_bin      <= '0;
      tag_first    <= 1'b0;
      tag_freq     <= '0;
      tag_ref_ok   <= 1'b0;
      tag_phase_ok <= 1'b0;
      ref_valid    <= 1'b0;
      ref_bin      <= '0;
      ref_first    <= 1'b0;
      ref_freq     <= '0;
      ref_ok       <= 1'b0;
      ref_phase_ok <= 1'b0;
    end else begin
      tag_valid    <= frame_valid;
      tag_bin      <= frame_bin;
      tag_first    <= frame_first;
      tag_freq     <= frame_freq;
      tag_ref_ok   <= frame_ref_ok;
      tag_phase_ok <= frame_phase_ok;
      ref_valid    <= tag_valid;
      ref_bin      <= tag_bin;
      ref_first    <= tag_first;
      ref_freq     <= tag_freq;
      ref_ok       <= tag_ref_ok;
      ref_phase_ok <= tag_phase_ok;
    end
  end

  always_ff @(posedge clk) begin
    tag_i        <= frame_i;
    tag_q        <= frame_q;
    ref_sample_i <= tag_i;
    ref_sample_q <= tag_q;
  end

  // Frequency and bin select
  // An unprimed memory returns the scaled sample, which also keeps unknown
  // macro contents away from the datapath.
  assign word   = capture[ref_freq];
  assign phasor = ref_bin[0] ? word[63:32] : word[31:0];
  assign ref_i  = ref_ok ? phasor[15:0] : {ref_sample_i, 4'b0000};
  assign ref_q  = ref_ok ? phasor[31:16] : {ref_sample_q, 4'b0000};

endmodule
