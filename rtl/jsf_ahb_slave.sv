// AHB-Lite slave with the fabric registers and the fabric half of the register handshake.
module jsf_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // CORE RESET PORT
  input  logic        core_rst_n,

  // HANDSHAKE TO THE CORE
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [28:0] request_wdata,      // no register uses bits 31:29
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,

  // CORE STATUS
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_fail
);

  localparam logic [31:0] BLOCK_ID = 32'h4A53_4631;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    REQUEST,
    WAIT_ACKNOWLEDGE,
    COMPLETE
  } state_t;

  state_t state;

  logic core_ready_synced;
  logic core_ready_delayed;
  logic core_ready;
  logic core_in_reset;

  logic acknowledge_synced;

  logic [2:0] status_synced;
  logic [2:0] status_previous;
  logic [2:0] status_stable;
  logic [31:0] status_word;

  logic transfer;
  logic word_access;
  logic fabric_register;
  logic core_register;
  logic table_access;
  logic listed;
  logic accepting;

  logic register_clock;
  logic register_enable;

  logic [9:0] access_address;
  logic access_write;
  logic response_failed;
  logic [31:0] read_data;

  // CORE-IN-RESET FLAG
  // The synchronizer is set at once by the core reset and released on hclk. Two more plain stages keep its
  // asynchronous set away from the state machine, so every flop below sees the flag change on a clock edge.
  jsf_sync u_core_ready_sync (
    .clk   (hclk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_ready_synced)
  );

  always_ff @(posedge hclk) begin
    core_ready_delayed <= core_ready_synced;
    core_ready <= core_ready_delayed;
  end

  assign core_in_reset = !core_ready;

  // ACKNOWLEDGE SYNCHRONIZER
  jsf_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // BIST STATUS
  // The three bits can change on one core edge, so a value is taken only once two samples agree. These copies
  // follow the core reset and never hresetn: the synchronizer is reset with the core, and the sample
  // registers clear on hclk while the core-in-reset flag's synchronizer is held.
  jsf_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (hclk),
    .rst_n (core_rst_n),
    .d     ({bist_fail, bist_done, bist_active}),
    .q     (status_synced)
  );

  always_ff @(posedge hclk) begin
    if (!core_ready_synced) begin
      status_previous <= '0;
      status_stable <= '0;
    end else begin
      status_previous <= status_synced;
      if (status_synced == status_previous) begin
        status_stable <= status_synced;
      end
    end
  end

  assign status_word = {28'b0, status_stable, core_in_reset};

  // ADDRESS PHASE DECODE
  assign transfer = hsel && hready && ((htrans == 2'b10) || (htrans == 2'b11));
  assign word_access = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
  assign fabric_register = (haddr[11:3] == '0);
  assign core_register = (haddr[11:5] == '0) && (haddr[4:3] != 2'b00);
  assign table_access = haddr[11] ^ haddr[10];
  assign listed = word_access && (fabric_register || core_register || table_access);

  // data phase done or none, so a new address phase may be taken
  assign accepting = (state == IDLE) || (state == ERROR_SECOND) || ((state == COMPLETE) && !response_failed);

  // STATE MACHINE
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end

        REQUEST: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
          end else if (!acknowledge_synced) begin
            state <= WAIT_ACKNOWLEDGE;
            request <= 1'b1;
          end
        end

        WAIT_ACKNOWLEDGE: begin
          if (acknowledge_synced) begin
            state <= COMPLETE;
            request <= 1'b0;
          end else if (core_in_reset) begin
            state <= ERROR_FIRST;
            request <= 1'b0;
          end
        end

        default: begin
          if ((state == COMPLETE) && response_failed) begin
            state <= ERROR_SECOND;
          end else if (!transfer) begin
            state <= IDLE;
          end else if (!listed) begin
            state <= ERROR_FIRST;
          end else if (fabric_register) begin
            state <= IDLE;
          end else if (core_in_reset) begin
            state <= ERROR_FIRST;
          end else if (table_access && status_stable[0]) begin
            state <= ERROR_FIRST;
          end else begin
            state <= REQUEST;
          end
        end
      endcase
    end
  end

  // REGISTER CLOCK GATE
  assign register_enable = (accepting && transfer) || (state == REQUEST) || (state == WAIT_ACKNOWLEDGE);

  jsf_clock_gate u_register_gate (
    .clk         (hclk),
    .rst_n       (hresetn),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clock)
  );

  // ACCESS AND READ DATA
  always_ff @(posedge register_clock or negedge hresetn) begin
    if (!hresetn) begin
      access_address <= '0;
      access_write <= 1'b0;
      read_data <= '0;
      response_failed <= 1'b0;
    end else begin
      if (accepting && transfer) begin
        access_address <= haddr[11:2];
        access_write <= hwrite;
        if (fabric_register && !hwrite) begin
          read_data <= haddr[2] ? status_word : BLOCK_ID;
        end
      end

      if ((state == WAIT_ACKNOWLEDGE) && acknowledge_synced) begin
        response_failed <= response_error;
        if (!access_write) begin
          read_data <= response_data;
        end
      end
    end
  end

  // HANDSHAKE REGISTERS
  // No reset: an hresetn alone must leave address, direction and data unchanged until the core has seen the
  // request fall. They load only when the previous handshake has ended, with the acknowledge low.
  always_ff @(posedge register_clock) begin
    if ((state == REQUEST) && !core_in_reset && !acknowledge_synced) begin
      request_address <= access_address;
      request_write <= access_write;
      request_wdata <= hwdata[28:0];
    end
  end

  // OUTPUTS
  assign hreadyout = accepting;
  assign hresp = (state == ERROR_FIRST) || (state == ERROR_SECOND) || ((state == COMPLETE) && response_failed);
  assign hrdata = read_data;

endmodule
