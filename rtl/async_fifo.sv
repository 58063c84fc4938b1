// ============================================================================
// async_fifo.sv : dual-clock word FIFO with Gray pointers
// ============================================================================
module async_fifo #(
  parameter int WIDTH      = 132,
  parameter int ADDR_WIDTH = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_en,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic             rd_next_valid_idle,
  output logic             rd_next_valid_pop,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop
);

  localparam int DEPTH = 2 ** ADDR_WIDTH;

  // Pointers
  logic [ADDR_WIDTH:0] wr_binary;
  logic [ADDR_WIDTH:0] wr_binary_next;
  logic [ADDR_WIDTH:0] wr_gray;
  logic [ADDR_WIDTH:0] rd_gray_sync;
  logic                full;
  logic                wr_push;
  logic [ADDR_WIDTH:0] rd_binary;
  logic [ADDR_WIDTH:0] rd_binary_next;
  logic [ADDR_WIDTH:0] rd_gray;
  logic [ADDR_WIDTH:0] wr_gray_sync;

  // Write side
  // A word that finds the FIFO full is dropped. The stream's sink rules keep
  // the FIFO from filling, and a stalled write would corrupt the next word.
  assign full           = wr_gray == {~rd_gray_sync[ADDR_WIDTH:ADDR_WIDTH-1], rd_gray_sync[ADDR_WIDTH-2:0]};
  assign wr_push        = wr_valid & ~full;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  sync_bits #(
    .WIDTH (ADDR_WIDTH + 1)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // Storage, one clock gate per entry
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_clock_gate (
      .clk         (wr_clk),
      .enable      (wr_push & (wr_binary[ADDR_WIDTH-1:0] == ADDR_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wr_data;
    end

    assign entry[i] = value;
  end

  // Read pointer
  logic                rd_take;
  logic [ADDR_WIDTH:0] rd_gray_next;

  assign rd_take        = rd_pop & rd_valid;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_gray_next   = rd_binary_next ^ (rd_binary_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_take) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_gray_next;
    end
  end

  // The not-empty flag is registered to keep the pointer compare out of the
  // packer's select path. Both of its next values are exported, so the
  // packer can register its choice as well.
  assign rd_next_valid_pop  = rd_gray_next != wr_gray_sync;
  assign rd_next_valid_idle = rd_gray != wr_gray_sync;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_take ? rd_next_valid_pop : rd_next_valid_idle;
    end
  end

  sync_bits #(
    .WIDTH (ADDR_WIDTH + 1)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  // An entry is read only after its pointer has crossed, so it is stable
  assign rd_data = entry[rd_binary[ADDR_WIDTH-1:0]];

endmodule
