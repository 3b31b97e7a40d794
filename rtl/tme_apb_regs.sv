// APB slave, level handshake bridge to the core clock, and the core register file.
module tme_apb_regs #(
  parameter int CONTEXTS = 32
) (
  // APB side
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core side
  input  logic        clk,
  input  logic        core_reset_n,
  output logic [63:5] ring_base,
  output logic [3:0]  ring_size,
  input  logic [15:0] ring_write_pointer,
  output logic [15:0] ring_read_pointer,
  input  logic [8:0]  free_blocks,
  input  logic [63:0] punted,
  input  logic        count_header,
  input  logic        count_punt,
  input  logic        count_command
);

  localparam logic [31:0] Identifier = 32'h4B54_0001;

  // APB side
  logic        apb_reset_n;
  logic        core_up;                      // core out of reset, as seen on apb_pclk
  logic        acknowledge_seen;
  logic        request;
  logic        busy;
  logic        start;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;

  // Core side
  logic        apb_up;                       // APB side out of reset, as seen on clk
  logic        request_seen;
  logic        access_pending;
  logic        acknowledge;
  logic [11:0] access_address;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [31:0] response_data;
  logic        response_error;

  // Register file
  logic [31:5] ring_base_low;
  logic [31:0] ring_base_high;
  logic [31:0] header_count;
  logic [31:0] punt_count;
  logic [31:0] command_count;
  logic        perform;
  logic        mapped;
  logic [31:0] read_value;
  logic        write_ring_base_low;
  logic        write_ring_base_high;
  logic        write_ring_size;
  logic        write_ring_read_pointer;
  logic        clear_header_count;
  logic        clear_punt_count;
  logic        clear_command_count;

  // RESET AND STATE SYNCHRONIZERS
  tme_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .reset_in_n  (apb_presetn),
    .reset_out_n (apb_reset_n)
  );

  tme_sync #(.WIDTH(2)) u_core_state_sync (
    .clk (apb_pclk),
    .d   ({core_reset_n, acknowledge}),
    .q   ({core_up, acknowledge_seen})
  );

  tme_sync #(.WIDTH(2)) u_apb_state_sync (
    .clk (clk),
    .d   ({apb_reset_n, request}),
    .q   ({apb_up, request_seen})
  );

  // APB SIDE
  // An access starts in its access phase once the previous handshake has
  // fully returned to zero. While the core is seen in reset it ends at once
  // with an error and raises no request, and a core reset during the
  // handshake ends it the same way. The acknowledge is not waited for while
  // the core is seen in reset, because its flop clears only on a clk edge
  // and can hold 1 from power-up for as long as clk is stopped.
  assign start = apb_psel & apb_penable & !busy & !pready_q & (!core_up | !acknowledge_seen);

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      request   <= 1'b0;
      busy      <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'd0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'd0;
      if (start) begin
        if (core_up) begin
          request <= 1'b1;
          busy    <= 1'b1;
        end else begin
          pready_q  <= 1'b1;
          pslverr_q <= 1'b1;
        end
      end else if (busy) begin
        if (!core_up) begin
          request   <= 1'b0;
          busy      <= 1'b0;
          pready_q  <= 1'b1;
          pslverr_q <= 1'b1;
        end else if (acknowledge_seen) begin
          request   <= 1'b0;
          busy      <= 1'b0;
          pready_q  <= 1'b1;
          pslverr_q <= response_error;
          prdata_q  <= response_data;
        end
      end
    end
  end

  // Load the fields only for a request. A core whose clk restarts in reset
  // can still see an old request for two edges and sample them.
  always_ff @(posedge apb_pclk) begin
    if (start & core_up) begin
      request_address <= apb_paddr;
      request_write   <= apb_pwrite;
      request_wdata   <= apb_pwdata;
    end
  end

  // The outputs are forced to zero from the moment apb_presetn falls.
  assign apb_pready  = pready_q & apb_reset_n;
  assign apb_pslverr = pslverr_q & apb_reset_n;
  assign apb_prdata  = prdata_q & {32{apb_reset_n}};

  // CORE SIDE
  // The held request fields are taken once the synchronized request is seen,
  // then decoded in the next cycle, which raises the acknowledge. A reset of
  // the APB side clears this half and drops an access not yet performed.
  assign perform = access_pending;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      access_pending <= 1'b0;
      acknowledge    <= 1'b0;
    end else if (!apb_up) begin
      access_pending <= 1'b0;
      acknowledge    <= 1'b0;
    end else begin
      access_pending <= request_seen & !access_pending & !acknowledge;
      if (perform) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_seen & !access_pending & !acknowledge) begin
      access_address <= request_address;
      access_write   <= request_write;
      access_wdata   <= request_wdata;
    end
  end

  // REGISTER DECODE
  always_comb begin
    mapped     = 1'b1;
    read_value = 32'd0;
    case (access_address)
      12'h000: read_value = Identifier;
      12'h004: read_value = 32'(CONTEXTS);
      12'h008: read_value = {ring_base_low, 5'd0};
      12'h00C: read_value = ring_base_high;
      12'h010: read_value = {28'd0, ring_size};
      12'h014: read_value = {16'd0, ring_write_pointer};
      12'h018: read_value = {23'd0, free_blocks};
      12'h01C: read_value = punted[31:0];
      12'h020: read_value = punted[63:32];
      12'h024: read_value = header_count;
      12'h028: read_value = punt_count;
      12'h02C: read_value = command_count;
      12'h030: read_value = {16'd0, ring_read_pointer};
      default: mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      response_data  <= (access_write | !mapped) ? 32'd0 : read_value;
      response_error <= !mapped;
    end
  end

  assign write_ring_base_low     = perform & access_write & (access_address == 12'h008);
  assign write_ring_base_high    = perform & access_write & (access_address == 12'h00C);
  assign write_ring_size         = perform & access_write & (access_address == 12'h010);
  assign write_ring_read_pointer = perform & access_write & (access_address == 12'h030);
  assign clear_header_count      = perform & !access_write & (access_address == 12'h024);
  assign clear_punt_count        = perform & !access_write & (access_address == 12'h028);
  assign clear_command_count     = perform & !access_write & (access_address == 12'h02C);

  // RING REGISTERS
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ring_base_low     <= '0;
      ring_base_high    <= '0;
      ring_size         <= 4'd15;
      ring_read_pointer <= '0;
    end else begin
      if (write_ring_base_low) begin
        ring_base_low <= access_wdata[31:5];
      end
      if (write_ring_base_high) begin
        ring_base_high <= access_wdata;
      end
      if (write_ring_size) begin
        ring_size <= access_wdata[3:0];
      end
      if (write_ring_read_pointer) begin
        ring_read_pointer <= access_wdata[15:0];
      end
    end
  end

  assign ring_base = {ring_base_high, ring_base_low};

  // COUNTERS
  // A read clears a counter to the event of its own cycle, so no count is lost.
  // The punt decision arrives late in its cycle, so every event is registered
  // and counted one cycle later, and the carry starts from flops. The clear
  // selects after the increment, because the address decode in front of the
  // carry left the counters 102 ps short at placement (run route-22).
  logic        header_event;
  logic        punt_event;
  logic        command_event;
  logic [31:0] header_next;
  logic [31:0] punt_next;
  logic [31:0] command_next;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      header_event  <= 1'b0;
      punt_event    <= 1'b0;
      command_event <= 1'b0;
    end else begin
      header_event  <= count_header;
      punt_event    <= count_punt;
      command_event <= count_command;
    end
  end

  assign header_next  = header_event  ? header_count + 32'd1  : header_count;
  assign punt_next    = punt_event    ? punt_count + 32'd1    : punt_count;
  assign command_next = command_event ? command_count + 32'd1 : command_count;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      header_count  <= '0;
      punt_count    <= '0;
      command_count <= '0;
    end else begin
      header_count  <= clear_header_count  ? 32'(header_event)  : header_next;
      punt_count    <= clear_punt_count    ? 32'(punt_event)    : punt_next;
      command_count <= clear_command_count ? 32'(command_event) : command_next;
    end
  end

endmodule
