// APB register file, command request and status copy (pclk domain)
//
// Software writes the configuration here and starts or stops the core with CMD. An accepted command raises
// cmd_req together with a copy of the configuration, which has no reset and holds until the next accepted
// command, so an APB reset never changes what the core copies. The core's status is fetched by a second
// four-phase handshake that runs all the time, and pready stays low after an APB reset until the first copy.
module tru_apb_regs
  import tru_pkg::*;
(
  input  logic                          pclk,
  input  logic                          apb_rst_n,

  // APB
  input  logic [11:0]                   paddr,
  input  logic                          psel,
  input  logic                          penable,
  input  logic                          pwrite,
  input  logic [31:0]                   pwdata,
  output logic [31:0]                   prdata,
  output logic                          pready,
  output logic                          pslverr,

  // command to the core
  output logic                          cmd_req,
  input  logic                          cmd_ack,
  output logic                          cmd_start,
  output logic                          cmd_stop,
  output logic                          cmd_enable,
  output logic [LANES-1:0]              cmd_mask,
  output logic [LANES-1:0][ADDR_W-1:0]  cmd_base,
  output logic [LANES-1:0][ADDR_W-1:0]  cmd_length,
  output logic [LANES-1:0][ROW_W-1:0]   cmd_first_row,
  output logic [LANES-1:0][1:0]         cmd_width,

  // status from the core
  output logic                          sts_req,
  input  logic                          sts_ack,
  input  logic [2:0]                    snap_state,
  input  logic [13:0]                   snap_error,
  input  logic [31:0]                   snap_tuples,
  input  logic [31:0]                   snap_batches,
  input  logic                          core_rst
);

  localparam logic [31:0] ID_VALUE = 32'h5452_5501;

  // synchronizers
  logic cmd_ack_sync;
  logic sts_ack_sync;
  logic core_rst_sync;

  tru_sync u_cmd_ack_sync (
    .clk      (pclk),
    .async_in (cmd_ack),
    .sync_out (cmd_ack_sync)
  );

  tru_sync u_sts_ack_sync (
    .clk      (pclk),
    .async_in (sts_ack),
    .sync_out (sts_ack_sync)
  );

  tru_sync u_core_rst_sync (
    .clk      (pclk),
    .async_in (core_rst),
    .sync_out (core_rst_sync)
  );

  // register file
  logic                         ctrl_enable;
  logic [LANES-1:0]             ctrl_mask;
  logic [LANES-1:0][ADDR_W-1:0] col_base;
  logic [LANES-1:0][ADDR_W-1:0] col_length;
  logic [LANES-1:0][ROW_W-1:0]  col_first_row;
  logic [LANES-1:0][1:0]        col_width;

  // status copy
  logic [2:0]  copy_state;
  logic [13:0] copy_error;
  logic [31:0] copy_tuples;
  logic [31:0] copy_batches;
  logic        copy_valid;

  logic cmd_busy;
  logic error_any;

  assign cmd_busy = cmd_req || cmd_ack_sync;
  assign error_any = |copy_error[5:0];

  // address decode, byte offset ignored
  logic [11:0] word_addr;
  logic        unused_byte_offset;
  logic        col_space;
  logic [2:0]  col_index;
  logic [4:0]  col_offset;
  logic        mapped;
  logic        read_only;
  logic        config_reg;
  logic        cmd_reg;
  logic [31:0] read_data;
  logic        access_error;

  assign word_addr = {paddr[11:2], 2'b00};
  assign unused_byte_offset = ^paddr[1:0];
  assign col_space = word_addr[11:8] == 4'h1;
  assign col_index = word_addr[7:5];
  assign col_offset = word_addr[4:0];

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    config_reg = 1'b0;
    cmd_reg = 1'b0;
    read_data = '0;

    if (col_space) begin
      config_reg = 1'b1;
      case (col_offset)
        5'h00: read_data = col_base[col_index];
        5'h04: read_data = col_length[col_index];
        5'h08: read_data = col_first_row[col_index][31:0];
        5'h0C: read_data = {24'b0, col_first_row[col_index][39:32]};
        5'h10: read_data = {30'b0, col_width[col_index]};
        default: mapped = 1'b0;
      endcase
    end else begin
      case (word_addr)
        12'h000: begin
          read_data = ID_VALUE;
          read_only = 1'b1;
        end
        12'h004: begin
          read_data = {16'b0, ctrl_mask, 7'b0, ctrl_enable};
          config_reg = 1'b1;
        end
        12'h008: cmd_reg = 1'b1;
        12'h00C: begin
          read_data = {26'b0, error_any, core_rst_sync, cmd_busy, copy_state};
          read_only = 1'b1;
        end
        12'h010: begin
          read_data = {16'b0, copy_error[13:6], 2'b0, copy_error[5:0]};
          read_only = 1'b1;
        end
        12'h014: begin
          read_data = copy_tuples;
          read_only = 1'b1;
        end
        12'h018: begin
          read_data = copy_batches;
          read_only = 1'b1;
        end
        default: mapped = 1'b0;
      endcase
    end

    access_error = !mapped;
    if (pwrite && read_only) begin
      access_error = 1'b1;
    end
    if (pwrite && config_reg && cmd_busy) begin
      access_error = 1'b1;
    end
    if (pwrite && cmd_reg && (cmd_busy || core_rst_sync)) begin
      access_error = 1'b1;
    end
  end

  // Read data and the error response are registered from the address, which is stable from the setup
  // phase on, so every access completes without wait states.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
    end else begin
      prdata <= (psel && !pwrite) ? read_data : '0;
      pslverr <= psel && access_error;
    end
  end

  // A write takes effect at the end of its access phase exactly when the response presented is OKAY.
  logic write_ok;

  assign write_ok = psel && penable && pwrite && pready && !pslverr;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_mask <= '0;
      col_base <= '0;
      col_length <= '0;
      col_first_row <= '0;
      col_width <= '0;
    end else if (write_ok && config_reg) begin
      if (!col_space) begin
        ctrl_enable <= pwdata[0];
        ctrl_mask <= pwdata[15:8];
      end else begin
        case (col_offset)
          5'h00: col_base[col_index] <= pwdata;
          5'h04: col_length[col_index] <= pwdata;
          5'h08: col_first_row[col_index][31:0] <= pwdata;
          5'h0C: col_first_row[col_index][39:32] <= pwdata[7:0];
          5'h10: col_width[col_index] <= pwdata[1:0];
          default: ;
        endcase
      end
    end
  end

  // command request
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      cmd_req <= 1'b0;
    end else if (write_ok && cmd_reg) begin
      cmd_req <= 1'b1;
    end else if (cmd_ack_sync || core_rst_sync) begin
      cmd_req <= 1'b0;
    end
  end

  // command data, held from request to acknowledge
  always_ff @(posedge pclk) begin
    if (write_ok && cmd_reg) begin
      cmd_start <= pwdata[0];
      cmd_stop <= pwdata[1];
      cmd_enable <= ctrl_enable;
      cmd_mask <= ctrl_mask;
      cmd_base <= col_base;
      cmd_length <= col_length;
      cmd_first_row <= col_first_row;
      cmd_width <= col_width;
    end
  end

  // status request
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      sts_req <= 1'b0;
      copy_valid <= 1'b0;
    end else if (!sts_req && !sts_ack_sync) begin
      sts_req <= 1'b1;
    end else if (sts_req && sts_ack_sync) begin
      sts_req <= 1'b0;
      copy_valid <= 1'b1;
    end
  end

  // The copy keeps its value through an APB reset: it still describes the core, which runs on.
  always_ff @(posedge pclk) begin
    if (sts_req && sts_ack_sync) begin
      copy_state <= snap_state;
      copy_error <= snap_error;
      copy_tuples <= snap_tuples;
      copy_batches <= snap_batches;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      pready <= 1'b0;
    end else begin
      pready <= copy_valid;
    end
  end

endmodule
