// Memory BIST collar: generator, comparator and compactor at the pins of one macro.
module jsf_bist_collar
  import jsf_bist_pkg::*;
#(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  bist_cmd_t        bist_cmd,
  input  logic [WIDTH-1:0] read_data,
  output logic             bist_enable,
  output logic             bist_read,
  output logic             bist_write,
  output logic [7:0]       bist_address,
  output logic [WIDTH-1:0] bist_write_data,
  output bist_status_t     bist_status
);

  localparam logic [WIDTH-1:0] POLYNOMIAL = WIDTH'(jsf_bist_signatures_pkg::polynomial(WIDTH));
  localparam logic [WIDTH-1:0] SIGNATURE = WIDTH'(jsf_bist_signatures_pkg::signature(WIDTH));

  logic             gated_clk;
  bist_cmd_t        command;
  logic [WIDTH-1:0] background;
  logic [WIDTH-1:0] read_register;
  logic [WIDTH-1:0] lfsr_next;
  logic [WIDTH-1:0] state;
  logic             mismatch;
  logic             fail;

  // CLOCK GATE
  // The clock runs while the memories are on their BIST ports and one cycle more to take the idle command.
  jsf_clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (bist_cmd.active | command.active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // COMMAND REGISTER
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command <= bist_cmd;
    end
  end

  // The collar follows the generator, circuit under test, compactor and comparator structure of
  // "A Circuit Fast Fault Diagnosis System Developed with PODEM Algorithm", section II, with march
  // backgrounds as the deterministic part and the LFSR as the pseudorandom part.

  // READ REGISTER
  // A_DOUT goes into a plain flop at the pins and meets the compactor a cycle later, because the macro's
  // clock-to-output leaves too little of the core cycle for the compare.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_register <= '0;
    end else begin
      read_register <= read_data;
    end
  end

  // GENERATOR
  // Background word, even and odd bits
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      background[bit_index] = command.data[bit_index % 2];
    end
  end

  // Galois LFSR step
  assign lfsr_next = {state[WIDTH-2:0], 1'b0} ^ (state[WIDTH-1] ? POLYNOMIAL : '0);

  // STATE REGISTER AND COMPACTOR
  // One register holds the LFSR word to write, the captured read XOR the expected word, and the MISR.
  // The phases never overlap, and sharing it keeps the collar to one flop a bit beside the read register.
  // A cycle with no operation clears it.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      state <= (command.shift ? lfsr_next : background) ^ (command.capture ? read_register : '0);
    end
  end

  // COMPARATOR
  // March reads were XORed with the expected word at capture, so a good read leaves zero.
  assign mismatch = (command.compare && (state != '0)) || (command.check && (state != SIGNATURE));

  // Sticky for the run, cleared at its first edge
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else begin
      fail <= command.active && (fail || mismatch);
    end
  end

  // MACRO BIST PINS
  assign bist_enable = command.active;
  assign bist_read = command.read;
  assign bist_write = command.write;
  assign bist_address = command.address;
  // March words come from the command in the write cycle itself, since the state register takes a
  // capture in the cycle before each march write.
  assign bist_write_data = command.shift ? state : background;
  assign bist_status.fail = fail;

endmodule
