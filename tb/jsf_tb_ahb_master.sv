module jsf_tb_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import jsf_tb_report_pkg::*;
  import jsf_tb_records_pkg::*;

  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime PERIOD = 20.0;

  typedef struct {
    bit          write;
    bit          burst;        // beat of an incrementing burst
    bit          sequential;   // beat after the first, driven as SEQ
    logic [31:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    int          id;
  } request_t;

  request_t requests[$];

  // RESULTS BY TRANSFER NUMBER
  int result_status[int];
  logic [31:0] result_rdata[int];
  int result_waits[int];
  realtime result_address_time[int];
  realtime result_done_time[int];
  int next_id = 0;
  event completed;

  // PHASE STATE
  bit address_active = 0;
  request_t address_request;
  bit data_active = 0;
  request_t data_request;
  int data_waits = 0;
  realtime data_address_time = 0;
  bit release_pending = 0;
  realtime release_time = 0;
  bit randomize_sideband = 1;

  initial begin
    hresetn = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;
  end

  // TRANSFER END
  function automatic void finish_transfer(int id, int status, logic [31:0] rdata, int waits, realtime address_time);
    result_status[id] = status;
    result_rdata[id] = rdata;
    result_waits[id] = waits;
    result_address_time[id] = address_time;
    result_done_time[id] = $realtime;
    ->completed;
  endfunction

  // IDLE OR ANOTHER SLAVE'S TRANSFER
  function automatic void drive_idle();
    hsel = 1'b0;
    htrans = $urandom_range(3) == 0 ? 2'b10 : 2'b00;
    hwrite = 1'($urandom);
    haddr = 32'($urandom) & 32'hFFFF_FFFC;
  endfunction

  // RESET ABANDONS EVERY TRANSFER
  function automatic void abandon_all();
    if (data_active)
      finish_transfer(data_request.id, ABANDONED, 'x, data_waits, data_address_time);
    if (address_active)
      finish_transfer(address_request.id, ABANDONED, 'x, 0, 0);
    while (requests.size() > 0)
      finish_transfer(requests.pop_front().id, ABANDONED, 'x, 0, 0);
    data_active = 0;
    address_active = 0;
    drive_idle();
  endfunction

  // PIPELINE
  // The bus is sampled in an always block, which sees the slave's outputs as they were before the edge, and
  // driven a little later.
  always @(posedge hclk)
    if (hresetn) begin
      if (data_active) begin
        if (hreadyout) begin
          finish_transfer(data_request.id, hresp ? ERROR : OKAY, hrdata, data_waits, data_address_time);
          data_active = 0;
        end
        else
          data_waits++;
      end
      if (address_active && hreadyout) begin
        data_request = address_request;
        data_active = 1;
        data_waits = 0;
        data_address_time = $realtime;
        address_active = 0;
      end
    end

  always @(posedge hclk) begin
    #(DRIVE_DELAY);
    if (release_pending) begin
      hresetn = 1'b1;
      release_pending = 0;
      release_time = $realtime;
    end
    if (hresetn) begin
      if (!address_active && requests.size() > 0) begin
        address_request = requests.pop_front();
        address_active = 1;
      end
      if (address_active) begin
        hsel = 1'b1;
        htrans = address_request.sequential ? 2'b11 : 2'b10;
        hwrite = address_request.write;
        haddr = address_request.address;
        hsize = address_request.size;
        if (address_request.burst) begin
          hburst = 3'b001;
          hmastlock = 1'b0;
        end
        else if (randomize_sideband) begin
          hburst = 3'($urandom);
          hprot = 4'($urandom);
          hmastlock = 1'($urandom);
        end
      end
      else
        drive_idle();
      if (data_active && data_request.write)
        hwdata = data_request.wdata;
      else if (!data_active)
        hwdata = 32'($urandom);
    end
  end

  // REQUESTS
  function automatic int post(bit write, logic [31:0] address, logic [31:0] wdata, logic [2:0] size);
    request_t request;
    request.write = write;
    request.burst = 0;
    request.sequential = 0;
    request.address = address;
    request.wdata = wdata;
    request.size = size;
    request.id = next_id;
    next_id++;
    requests.push_back(request);
    return request.id;
  endfunction

  // INCREMENTING BURST
  // Word beats posted together follow each other with no idle cycle: NONSEQ first, then SEQ, one word apart.
  function automatic void post_burst(bit write, logic [31:0] address, logic [31:0] wdata[$], ref int ids[$]);
    foreach (wdata[beat]) begin
      int id = post(write, address + 4 * beat, wdata[beat], 3'd2);
      requests[requests.size() - 1].burst = 1;
      requests[requests.size() - 1].sequential = beat > 0;
      ids.push_back(id);
    end
  endfunction

  task automatic wait_for(int id);
    while (!result_status.exists(id))
      @(completed);
  endtask

  task automatic transfer(bit write, logic [31:0] address, logic [31:0] wdata, logic [2:0] size,
                          output logic [31:0] rdata, output int status, output int waits);
    int id = post(write, address, wdata, size);
    wait_for(id);
    rdata = result_rdata[id];
    status = result_status[id];
    waits = result_waits[id];
  endtask

  // CHECKED ACCESSES
  task automatic write(logic [31:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    int status;
    int waits;
    transfer(1, address, wdata, 3'd2, rdata, status, waits);
    if (status != OKAY)
      fail($sformatf("AHB write of %08h to %03h: expected OKAY, got %s", wdata, address[11:0], status_name(status)));
  endtask

  task automatic read(logic [31:0] address, output logic [31:0] rdata);
    int status;
    int waits;
    transfer(0, address, 'x, 3'd2, rdata, status, waits);
    if (status != OKAY)
      fail($sformatf("AHB read of %03h: expected OKAY, got %s", address[11:0], status_name(status)));
  endtask

  task automatic read_expect(logic [31:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] rdata;
    read(address, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("AHB read of %03h: expected %08h (mask %08h), got %08h", address[11:0], expected, mask, rdata));
  endtask

  task automatic expect_error(bit write, logic [31:0] address, logic [2:0] size);
    logic [31:0] rdata;
    int status;
    int waits;
    transfer(write, address, 32'($urandom), size, rdata, status, waits);
    if (status != ERROR)
      fail($sformatf("AHB %s of %03h with hsize %0d: expected ERROR, got %s", write ? "write" : "read",
                     address[11:0], size, status_name(status)));
  endtask

  function automatic string status_name(int status);
    case (status)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      default: return "no response (reset)";
    endcase
  endfunction

  // ALL POSTED TRANSFERS ENDED
  task automatic drain();
    while (requests.size() > 0 || address_active || data_active)
      @(completed);
  endtask

  // FABRIC RESET
  task automatic assert_reset();
    hresetn = 1'b0;
    abandon_all();
  endtask

  // Release just after an hclk edge, as AHB-Lite requires. A transfer posted in reset starts in that cycle.
  task automatic release_reset();
    @(posedge hclk);
    release_pending = 1;
    @(posedge hresetn);
  endtask

  // MINIMUM-LENGTH PULSE
  task automatic pulse_reset();
    realtime start = $realtime;
    assert_reset();
    end_pulse(start);
  endtask

  // A read posted in reset is the first transfer after the release.
  task automatic pulse_reset_then_read(logic [31:0] address, output int id);
    realtime start = $realtime;
    assert_reset();
    id = post(0, address, '0, 3'd2);
    end_pulse(start);
  endtask

  task automatic end_pulse(realtime start);
    do
      @(posedge hclk);
    while ($realtime + DRIVE_DELAY - start < 160.0);
    release_pending = 1;
    @(posedge hresetn);
  endtask

endmodule
