// ============================================================================
// ahb_registers.sv : AHB-Lite slave with channel control and status
// ============================================================================
module ahb_registers (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ahb_hsel,
  input  logic [7:0]      ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic [31:0]     ahb_hrdata,
  output logic            ahb_hreadyout,
  output logic            ahb_hresp,
  output logic [3:0]      channel_enable,
  output logic [3:0][2:0] cfg_avg_shift,
  output logic [3:0][2:0] cfg_loop_shift,
  input  logic [3:0]      clock_present,
  input  logic [3:0]      channel_held,
  input  logic [3:0]      status_rst_n,
  input  logic [3:0][7:0] sts_traces,
  input  logic [3:0][7:0] sts_ignored,
  input  logic [3:0]      sts_running
);

  localparam logic [31:0] ID_VALUE = 32'h5044_4D31;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Status crossing from the channel clocks
  logic [3:0][7:0] traces_gray;
  logic [3:0][7:0] ignored_gray;
  logic [3:0]      running;
  logic [3:0][7:0] traces_count;
  logic [3:0][7:0] ignored_count;

  for (genvar k = 0; k < 4; k++) begin : g_status
    sync_bits #(
      .WIDTH (17)
    ) u_status_sync (
      .clk   (clk),
      .rst_n (status_rst_n[k]),
      .d     ({sts_running[k], sts_ignored[k], sts_traces[k]}),
      .q     ({running[k], ignored_gray[k], traces_gray[k]})
    );

    assign traces_count[k]  = gray_to_binary(traces_gray[k]);
    assign ignored_count[k] = gray_to_binary(ignored_gray[k]);
  end

  // Address phase decode
  logic       transfer;
  logic       misaligned;
  logic [3:0] cfg_select;
  logic       cfg_locked;
  logic       error;
  logic       write_access;

  for (genvar k = 0; k < 4; k++) begin : g_cfg_select
    assign cfg_select[k] = ahb_haddr[7:2] == 6'(4 * (k + 1));
  end

  assign transfer     = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign misaligned   = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
  assign cfg_locked   = ahb_hwrite & |(cfg_select & ~channel_held);
  assign error        = transfer & (misaligned | cfg_locked);
  assign write_access = transfer & ahb_hwrite & ~misaligned;

  // Data phase
  logic       write_ctrl;
  logic [3:0] write_cfg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ctrl <= 1'b0;
      write_cfg  <= 4'd0;
    end else begin
      write_ctrl <= write_access & (ahb_haddr[7:2] == 6'h01);
      write_cfg  <= {4{write_access}} & cfg_select & channel_held;
    end
  end

  // ERROR takes two cycles, the first with the slave not ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (ahb_hresp & ~ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else begin
      ahb_hreadyout <= ~error;
      ahb_hresp     <= error;
    end
  end

  // Control and configuration registers
  logic [3:0]      ctrl_next;
  logic [3:0][5:0] cfg;
  logic [3:0][5:0] cfg_next;

  assign ctrl_next = write_ctrl ? ahb_hwdata[3:0] : channel_enable;

  for (genvar k = 0; k < 4; k++) begin : g_cfg
    assign cfg_next[k]       = write_cfg[k] ? {ahb_hwdata[6:4], ahb_hwdata[2:0]} : cfg[k];
    assign cfg_avg_shift[k]  = cfg[k][2:0];
    assign cfg_loop_shift[k] = cfg[k][5:3];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= 4'd0;
      cfg            <= {4{3'd2, 3'd3}};
    end else begin
      channel_enable <= ctrl_next;
      cfg            <= cfg_next;
    end
  end

  // Read data
  // The mux reads the next register values, so a read whose address phase
  // meets a write's data phase returns the written value.
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (ahb_haddr[7:2])
      6'h00: read_value = ID_VALUE;
      6'h01: read_value[3:0] = ctrl_next;
      6'h02: read_value[11:0] = {running, channel_held, clock_present};
      6'h04: read_value[6:0] = {cfg_next[0][5:3], 1'b0, cfg_next[0][2:0]};
      6'h05: read_value[15:0] = {ignored_count[0], traces_count[0]};
      6'h08: read_value[6:0] = {cfg_next[1][5:3], 1'b0, cfg_next[1][2:0]};
      6'h09: read_value[15:0] = {ignored_count[1], traces_count[1]};
      6'h0C: read_value[6:0] = {cfg_next[2][5:3], 1'b0, cfg_next[2][2:0]};
      6'h0D: read_value[15:0] = {ignored_count[2], traces_count[2]};
      6'h10: read_value[6:0] = {cfg_next[3][5:3], 1'b0, cfg_next[3][2:0]};
      6'h11: read_value[15:0] = {ignored_count[3], traces_count[3]};
      default: read_value = 32'd0;
    endcase
  end

  // Read data is loaded on every transfer without waiting for the error
  // decode, which would lengthen the address path. An erroneous read
  // returns data that the master ignores.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (transfer) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
