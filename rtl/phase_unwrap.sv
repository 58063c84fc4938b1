// ============================================================================
// phase_unwrap.sv : phase memory read, unwrap and pair write-back
// ============================================================================
module phase_unwrap #(
  parameter bit READ_SLOT_PARITY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        early_valid,
  input  logic        early_first,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [1:0]  in_freq,
  input  logic        in_phase_ok,
  input  logic [15:0] in_angle,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [1:0]  out_freq,
  output logic [31:0] out_phase
);

  logic        read_slot;
  logic [10:0] read_count;
  logic [10:0] read_bin;
  logic        read_request;
  logic [10:0] bin_count;
  logic [10:0] bin;
  logic        write_request;
  logic [9:0]  write_addr;
  logic [9:0]  addr;
  logic [63:0] rdata;
  logic [63:0] capture;
  logic [31:0] odd_hold;
  logic [31:0] stored;
  logic [15:0] difference;
  logic [31:0] unwrapped;
  logic [31:0] even_word;
  logic [31:0] odd_word;
  logic        out_odd;

  // Slot toggle
  // This toggle leaves reset in the same cycle as the framer's, and the
  // parity parameter adds the framer-to-angle latency, which moves with the
  // number of CORDIC stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= READ_SLOT_PARITY;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // Read address, three cycles ahead of the angle
  assign read_bin     = early_first ? 11'd0 : read_count;
  assign read_request = early_valid & ~read_bin[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (early_valid) begin
      read_count <= read_bin + 11'd1;
    end
  end

  // Phase macro
  assign addr = write_request ? write_addr : read_bin[10:1];

  sram_1024x64 u_phase (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read_slot (read_slot),
    .enable    (read_request | write_request),
    .write     (write_request),
    .addr      (addr),
    .wdata     ({odd_word, even_word}),
    .rdata     (rdata)
  );

  // Capture register beside the macro
  // A pair's word sits here for the even bin. The odd half is held one more
  // cycle because the next pair's read lands in the same register.
  always_ff @(posedge clk) begin
    capture  <= rdata;
    odd_hold <= capture[63:32];
  end

  // Bin counter at the angle
  assign bin = in_first ? 11'd0 : bin_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= '0;
    end else if (in_valid) begin
      bin_count <= bin + 11'd1;
    end
  end

  // Unwrap against the bin's last phase
  assign stored     = bin[0] ? odd_hold : capture[31:0];
  assign difference = in_angle - stored[15:0];
  assign unwrapped  = in_phase_ok ? stored + {{16{difference[15]}}, difference} : {16'h0000, in_angle};

  always_ff @(posedge clk) begin
    if (in_valid & ~bin[0]) begin
      even_word <= unwrapped;
    end
    if (in_valid & bin[0]) begin
      odd_word <= unwrapped;
    end
  end

  // Write-back and output tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      write_addr    <= '0;
      out_valid     <= 1'b0;
      out_first     <= 1'b0;
      out_last      <= 1'b0;
      out_freq      <= '0;
      out_odd       <= 1'b0;
    end else begin
      write_request <= in_valid & bin[0];
      write_addr    <= bin[10:1];
      out_valid     <= in_valid;
      out_first     <= in_first;
      out_last      <= in_valid & (bin == 11'd2047);
      out_freq      <= in_freq;
      out_odd       <= bin[0];
    end
  end

  assign out_phase = out_odd ? odd_word : even_word;

endmodule
