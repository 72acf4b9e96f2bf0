// Memory BIST sequencer: March C- on two backgrounds and a pseudorandom pass, on every memory at once.
module jsf_bist_sequencer
  import jsf_bist_pkg::*;
#(
  parameter int MEMORIES = 12
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     mbist_request,
  output logic                                     bist_active,
  output bist_cmd_t                                bist_cmd,
  input  logic [MEMORIES*$bits(bist_status_t)-1:0] bist_status,
  output logic                                     done,
  output logic                                     fail,
  output logic [MEMORIES-1:0]                      fail_flags,
  output logic                                     exit_pulse
);

  localparam int STATUS_BITS = $bits(bist_status_t);

  // Entering, active follows bist_active after two cycles and the first access after two more, so every
  // macro sees two idle edges on each side of its BIST_EN change even behind a registered datapath enable.
  localparam logic [7:0] ENTER_CYCLES = 8'd2;

  // Idle cycles between a march's last read and the next first write, so that the seed load before the
  // pseudorandom pass follows that read's capture and compare.
  localparam logic [7:0] GAP_CYCLES = 8'd3;

  // Drain after the last program step: the last read leaves the command register, is registered at the
  // pins, captured and checked, then the collar's fail flag comes back.
  localparam logic [7:0] CHECK_CYCLE = 8'd3;
  localparam logic [7:0] STATUS_CYCLE = 8'd6;

  // Leaving, access stops at once, active falls two cycles later and bist_active three cycles after that.
  localparam logic [7:0] LEAVE_ACTIVE_CYCLE = 8'd1;
  localparam logic [7:0] LEAVE_CYCLES = 8'd4;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    GAP,
    RANDOM,
    DRAIN,
    HOLD,
    LEAVE
  } phase_t;

  typedef struct packed {
    logic       read;
    logic       write;
    logic       random;
    logic [7:0] address;
    logic [1:0] data;      // word written or expected, [0] even bits, [1] odd bits
  } operation_t;

  logic                gated_clk;
  phase_t              phase;
  logic [7:0]          count;
  logic [2:0]          element;
  logic                checkerboard;
  logic                second;
  logic                random_read;
  logic                running;
  logic                has_read;
  logic                has_write;
  logic                descending;
  logic                read_value;
  logic                write_value;
  logic                value;
  operation_t          program_step;
  operation_t          next_step;
  logic                current_read;
  logic                current_random;
  logic [1:0]          current_data;
  logic                previous_read;
  logic                previous_random;
  logic [1:0]          previous_data;
  logic                compare_step;
  logic [1:0]          seed_data;
  logic [1:0]          march_data;
  bist_cmd_t           command;
  bist_cmd_t           command_next;
  logic [MEMORIES-1:0] status_fail;

  // CLOCK GATE
  jsf_clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (mbist_request || (phase != IDLE) || exit_pulse),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MARCH ELEMENTS
  // March C-: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign has_read = (element != 3'd0);
  assign has_write = (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);

  // PROGRAM STEP
  // The operation issued now reaches the command register two cycles later.
  always_comb begin
    program_step = '0;
    value = 1'b0;

    case (phase)
      MARCH: begin
        program_step.read = has_read && !second;
        program_step.write = has_write && (second || !has_read);
        program_step.address = descending ? ~count : count;
        value = program_step.read ? read_value : write_value;
        program_step.data[0] = value ^ (checkerboard && program_step.address[0]);
        program_step.data[1] = value ^ (checkerboard && !program_step.address[0]);
      end

      // Writes upward from the LFSR, whose all-ones seed is loaded before the first write. Reads
      // downward, since upward reads would undo the LFSR steps in the MISR and leave a zero signature.
      RANDOM: begin
        program_step.read = random_read;
        program_step.write = !random_read;
        program_step.random = 1'b1;
        program_step.address = random_read ? ~count : count;
        program_step.data = random_read ? 2'b00 : 2'b11;
      end

      default: begin
      end
    endcase

    if (!mbist_request) begin
      program_step = '0;
    end
  end

  // COMMAND
  // The data field carries the LFSR seed ahead of the pseudorandom writes, the march word in its write
  // cycle and the expected word at capture, which never meet.
  assign seed_data = (program_step.write && program_step.random) ? program_step.data : 2'b00;
  assign march_data = (next_step.write && !next_step.random) ? next_step.data : 2'b00;

  assign running = mbist_request && ((phase == MARCH) || (phase == GAP) || (phase == RANDOM) || (phase == DRAIN));

  always_comb begin
    command_next = '0;

    if (phase == ENTER) begin
      command_next.active = mbist_request && (count == ENTER_CYCLES - 8'd1);
    end else if (phase == LEAVE) begin
      command_next.active = command.active && (count < LEAVE_ACTIVE_CYCLE);
    end else begin
      command_next.active = command.active;
    end

    if (running) begin
      command_next.read = next_step.read;
      command_next.write = next_step.write;
      command_next.address = next_step.address;
      command_next.shift = (next_step.write && next_step.random) || (previous_read && previous_random);
      command_next.capture = previous_read;
      command_next.data = seed_data | march_data | (previous_read ? previous_data : 2'b00);
      command_next.compare = compare_step;
      command_next.check = (phase == DRAIN) && (count == CHECK_CYCLE);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_step <= '0;
      current_read <= 1'b0;
      current_random <= 1'b0;
      current_data <= 2'b00;
      previous_read <= 1'b0;
      previous_random <= 1'b0;
      previous_data <= 2'b00;
      compare_step <= 1'b0;
      command <= '0;
    end else begin
      next_step <= program_step;
      current_read <= next_step.read;
      current_random <= next_step.random;
      current_data <= next_step.data;
      previous_read <= current_read;
      previous_random <= current_random;
      previous_data <= current_data;
      compare_step <= previous_read && !previous_random;
      command <= command_next;
    end
  end

  assign bist_cmd = command;

  // STATUS
  always_comb begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      bist_status_t status_word;
      status_word = bist_status_t'(bist_status[memory * STATUS_BITS +: STATUS_BITS]);
      status_fail[memory] = status_word.fail;
    end
  end

  // PHASES
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= 8'd0;
      element <= 3'd0;
      checkerboard <= 1'b0;
      second <= 1'b0;
      random_read <= 1'b0;
      bist_active <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_flags <= '0;
      exit_pulse <= 1'b0;
    end else begin
      exit_pulse <= 1'b0;

      // done and fail follow the request, fail_flags stay until the next run
      if ((phase != IDLE) && (phase != LEAVE) && !mbist_request) begin
        phase <= LEAVE;
        count <= 8'd0;
        done <= 1'b0;
        fail <= 1'b0;
      end else begin
        unique case (phase)
          IDLE: begin
            if (mbist_request) begin
              phase <= ENTER;
              count <= 8'd0;
              bist_active <= 1'b1;
              done <= 1'b0;
              fail <= 1'b0;
              fail_flags <= '0;
            end
          end

          ENTER: begin
            count <= count + 8'd1;
            if (count == ENTER_CYCLES - 8'd1) begin
              phase <= MARCH;
              count <= 8'd0;
              element <= 3'd0;
              checkerboard <= 1'b0;
              second <= 1'b0;
            end
          end

          // Read and write of one word take two cycles, second marks the write
          MARCH: begin
            if (has_read && has_write && !second) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              count <= count + 8'd1;
              if (count == 8'hff) begin
                element <= element + 3'd1;
                if (element == 3'd5) begin
                  phase <= GAP;
                end
              end
            end
          end

          GAP: begin
            count <= count + 8'd1;
            if (count == GAP_CYCLES - 8'd1) begin
              count <= 8'd0;
              element <= 3'd0;
              if (checkerboard) begin
                phase <= RANDOM;
                random_read <= 1'b0;
              end else begin
                phase <= MARCH;
                checkerboard <= 1'b1;
              end
            end
          end

          RANDOM: begin
            count <= count + 8'd1;
            if (count == 8'hff) begin
              random_read <= 1'b1;
              if (random_read) begin
                phase <= DRAIN;
              end
            end
          end

          DRAIN: begin
            count <= count + 8'd1;
            if (count == STATUS_CYCLE) begin
              phase <= HOLD;
              done <= 1'b1;
              fail <= |status_fail;
              fail_flags <= status_fail;
            end
          end

          HOLD: begin
          end

          LEAVE: begin
            count <= count + 8'd1;
            if (count == LEAVE_CYCLES) begin
              phase <= IDLE;
              bist_active <= 1'b0;
              exit_pulse <= 1'b1;
            end
          end
        endcase
      end
    end
  end

endmodule
