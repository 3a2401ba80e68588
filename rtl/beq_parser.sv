// MAC port, rate buffer into clk_quarter, packet decode and configuration registers.
module beq_parser (
  input  logic        clk_fast,             // gated root branch
  input  logic        rst_fast,
  input  logic        rst_n,                // port, for the assertion
  input  logic        clk_quarter,
  input  logic        rst_quarter,
  input  logic [63:0] mac_data,
  input  logic        mac_valid,
  output logic        mac_ready,
  input  logic [2:0]  queue_count,          // descriptor queue, from the sequencer
  output logic        descriptor_command,
  output logic        time_command,
  output logic        invalidate_command,
  output logic        invalidate_all_command,
  output logic [5:0]  command_onu,
  output logic [23:0] command_time,
  output logic [11:0] config_modulus,
  output logic [7:0]  config_amplitude,
  output logic [15:0] config_mse_threshold,
  output logic [3:0]  config_passes,
  output logic [3:0]  config_dd_passes,
  output logic [3:0]  config_mse_shift,
  output logic [15:0] config_window,
  output logic [7:0]  config_capture_latency,
  output logic [15:0] config_step_codes,
  output logic [23:0] config_gap_limit0,
  output logic [23:0] config_gap_limit1,
  output logic [23:0] config_gap_limit2
);

  localparam logic [3:0] TYPE_DESCRIPTOR = 4'd1;
  localparam logic [3:0] TYPE_CONFIG     = 4'd2;
  localparam logic [3:0] TYPE_TIME       = 4'd3;
  localparam logic [3:0] TYPE_INVALIDATE = 4'd4;
  localparam logic [3:0] TYPE_INVALIDATE_ALL = 4'd5;

  logic [35:0] port_data;                   // type, address, data
  logic        port_valid;
  logic        port_reset;
  logic [35:0] entry [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  occupancy;
  logic        next_ready;
  logic [35:0] head;
  logic [3:0]  head_type;
  logic        head_available;
  logic        descriptor_room;
  logic        take;
  logic        config_command;
  logic [7:0]  command_address;
  logic [23:0] command_data;

  // PORT RESET
  // The port pin asserts the reset at the next edge and the synchronized
  // reset holds it through the release, so mac_ready is low in every cycle
  // that rst_n is.
  assign port_reset = rst_fast | ~rst_n;

  // NORTH PORT
  // Only the packet fields that some packet type uses are registered. A
  // transfer at an edge is written into the buffer at the following edge.
  always_ff @(posedge clk_fast) begin
    port_data <= {mac_data[63:60], mac_data[55:48], mac_data[23:0]};
  end

  always_ff @(posedge clk_fast) begin
    if (port_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= mac_valid & mac_ready;
    end
  end

  // RATE BUFFER WRITE
  always_ff @(posedge clk_fast) begin
    if (port_valid) begin
      entry[write_pointer[1:0]] <= port_data;
    end
  end

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      write_pointer <= 3'd0;
    end else if (port_valid) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // READY
  // Counts the entry being written now and the transfer taking place now,
  // and leaves room for one more transfer at the next edge. The read
  // pointer can lag by a clk_quarter cycle, which only errs on the safe side.
  assign occupancy  = write_pointer + {2'd0, port_valid} - read_pointer;
  assign next_ready = (occupancy + {2'd0, mac_valid & mac_ready}) < 3'd4;

  always_ff @(posedge clk_fast) begin
    if (port_reset) begin
      mac_ready <= 1'b0;
    end else begin
      mac_ready <= next_ready;
    end
  end

  // RATE BUFFER READ
  // The queue count lags the descriptor being executed now, so that one is
  // added before deciding whether another descriptor fits.
  assign head            = entry[read_pointer[1:0]];
  assign head_available  = (write_pointer != read_pointer);
  assign descriptor_room = ({1'b0, queue_count} + {3'd0, descriptor_command}) < 4'd4;
  assign head_type       = head[35:32];
  assign take            = head_available & ((head_type != TYPE_DESCRIPTOR) | descriptor_room);

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      read_pointer <= 3'd0;
    end else if (take) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  // PACKET DECODE
  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      descriptor_command <= 1'b0;
      config_command     <= 1'b0;
      time_command       <= 1'b0;
      invalidate_command <= 1'b0;
      invalidate_all_command <= 1'b0;
    end else begin
      descriptor_command <= take & (head_type == TYPE_DESCRIPTOR);
      config_command     <= take & (head_type == TYPE_CONFIG);
      time_command       <= take & (head_type == TYPE_TIME);
      invalidate_command <= take & (head_type == TYPE_INVALIDATE);
      invalidate_all_command <= take & (head_type == TYPE_INVALIDATE_ALL);
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (take) begin
      command_address <= head[31:24];
      command_data    <= head[23:0];
    end
  end

  assign command_onu  = command_address[5:0];
  assign command_time = command_data;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      config_modulus         <= 12'd64;
      config_amplitude       <= 8'd64;
      config_mse_threshold   <= 16'd128;
      config_passes          <= 4'd8;
      config_dd_passes       <= 4'd2;
      config_mse_shift       <= 4'd5;
      config_window          <= 16'd64;
      config_capture_latency <= 8'd24;
      config_step_codes      <= 16'h5678;
      config_gap_limit0      <= 24'h000800;
      config_gap_limit1      <= 24'h008000;
      config_gap_limit2      <= 24'h080000;
    end else if (config_command) begin
      case (command_address)
        8'h00: config_modulus <= command_data[11:0];
        8'h01: config_amplitude <= command_data[7:0];
        8'h02: config_mse_threshold <= command_data[15:0];
        8'h03: begin
          config_passes    <= command_data[3:0];
          config_dd_passes <= command_data[7:4];
        end
        8'h04: config_mse_shift <= command_data[3:0];
        8'h05: config_window <= command_data[15:0];
        8'h06: config_capture_latency <= command_data[7:0];
        8'h07: config_step_codes <= command_data[15:0];
        8'h08: config_gap_limit0 <= command_data;
        8'h09: config_gap_limit1 <= command_data;
        8'h0A: config_gap_limit2 <= command_data;
        default: ;
      endcase
    end
  end

endmodule
