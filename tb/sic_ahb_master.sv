// AHB-Lite master, bus multiplexer and hresetn source of the testbench
`timescale 1ns/1ps

module sic_ahb_master
  import sic_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  sic_ahb_requests requests = new();
  int              completed = 0;
  bit              corrupt_register = 0;

  ahb_request_t address_phase;
  bit           address_valid = 0;
  ahb_request_t data_phase;
  bit           data_valid = 0;
  int           data_waits = 0;
  int           other_left = 0;
  logic         other_ready = 1'b1;

  // Edge number of the next rising edge of hclk
  longint       hcycle = 0;

  // Reset requests, in edges of hclk
  int           reset_left = 8;
  longint       reset_start = -1;
  int           reset_length = 0;
  longint       reset_started = -1;

  initial begin
    if ($test$plusargs("corrupt_register"))
      corrupt_register = 1;
    hresetn = 1'b0;
    hsel    = 1'b0;
    haddr   = '0;
    htrans  = HTRANS_IDLE;
    hwrite  = 1'b0;
    hsize   = HSIZE_WORD;
    hburst  = '0;
    hprot   = 4'b0011;
    hwdata  = '0;
  end

  // Interconnect: the slave in its data phase drives hready
  assign hready = (data_valid && data_phase.sel) ? hreadyout : other_ready;

  // Results of the register layer's transfers are judged here, once for all callers.
  function automatic void judge(ahb_request_t request);
    string label;
    if (corrupt_register && request.check_data) begin
      corrupt_register = 0;
      request.expected[0] = !request.expected[0];
      bench_note("corrupting one expected register value");
    end
    label = (request.what == "") ? $sformatf("AHB %s of %h", request.write ? "write" : "read", request.addr) : request.what;
    if (hresp !== request.expect_error)
      bench_error($sformatf("%s: response %s, expected %s", label, hresp ? "ERROR" : "OKAY",
                            request.expect_error ? "ERROR" : "OKAY"));
    else if (request.check_data && hrdata !== request.expected)
      bench_error($sformatf("%s: register %h reads %h, expected %h", label, request.addr, hrdata, request.expected));
  endfunction

  function automatic void finish(ahb_request_t request, bit aborted);
    ahb_result_t result;
    if (request.check) begin
      if (aborted)
        bench_error($sformatf("AHB %s of %h cut by hresetn", request.write ? "write" : "read", request.addr));
      else
        judge(request);
    end
    result.done        = 1;
    result.aborted     = aborted;
    result.rdata       = hrdata;
    result.resp        = hresp;
    result.waits       = data_waits;
    result.edge_number = hcycle;
    requests.results[request.id] = result;
    completed++;
  endfunction

  task automatic drive_address();
    if (address_valid) begin
      hsel   <= address_phase.sel;
      haddr  <= address_phase.addr;
      htrans <= address_phase.trans;
      hwrite <= address_phase.write;
      hsize  <= address_phase.size;
      hburst <= 3'($urandom_range(7));
      hprot  <= 4'($urandom_range(15));
    end else begin
      hsel   <= 1'b0;
      haddr  <= 12'($urandom);
      htrans <= HTRANS_IDLE;
      hwrite <= 1'($urandom);
      hsize  <= HSIZE_WORD;
    end
  endtask

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;

    if (reset_start >= 0 && hcycle == reset_start) begin
      reset_left    = reset_length;
      reset_start   = -1;
      reset_started = hcycle;
    end

    if (reset_left > 0) begin
      reset_left--;
      hresetn <= 1'b0;
      if (data_valid)
        finish(data_phase, 1);
      if (address_valid)
        finish(address_phase, 1);
      data_valid    = 0;
      address_valid = 0;
      other_ready  <= 1'b1;
      drive_address();
      hwdata <= $urandom;
    end else begin
      hresetn <= 1'b1;
      if (hready) begin
        if (data_valid)
          finish(data_phase, 0);
        data_valid = address_valid;
        data_phase = address_phase;
        data_waits = 0;
        if (requests.queue.size() > 0) begin
          address_phase = requests.queue.pop_front();
          address_valid = 1;
        end else begin
          address_valid = 0;
        end
        drive_address();
        if (data_valid && data_phase.write && data_phase.trans[1])
          hwdata <= data_phase.wdata;
        else
          hwdata <= $urandom;
        other_left = (data_valid && !data_phase.sel && data_phase.trans[1]) ? data_phase.other_waits : 0;
        other_ready <= (other_left == 0);
      end else begin
        data_waits++;
        if (other_left > 0) begin
          other_left--;
          other_ready <= (other_left == 0);
        end
      end
    end
  end

  // Requests
  function automatic ahb_request_t make_request(logic [11:0] addr, bit write, logic [31:0] wdata = '0,
                                                logic [2:0] size = HSIZE_WORD, logic [1:0] trans = HTRANS_NONSEQ,
                                                bit sel = 1, int other_waits = 0);
    return requests.make(addr, write, wdata, size, trans, sel, other_waits);
  endfunction

  function automatic int enqueue(ahb_request_t request);
    return requests.add(request);
  endfunction

  function automatic int enqueue_checked(bit write, logic [11:0] addr, logic [31:0] wdata, bit expect_error,
                                         bit check_data = 0, logic [31:0] expected = '0, string what = "",
                                         logic [2:0] size = HSIZE_WORD);
    return requests.add_checked(write, addr, wdata, expect_error, check_data, expected, what, size);
  endfunction

  // Transfers finish in the order they were queued.
  task automatic wait_result(int id, output ahb_result_t result);
    wait (completed > id);
    result = requests.take(id);
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, output ahb_result_t result);
    wait_result(requests.add(requests.make(addr, 1, data)), result);
  endtask

  // hresetn, asserted at a rising edge for a number of hclk cycles
  task automatic reset(int length);
    reset_at(0, length);
  endtask

  task automatic reset_at(longint start_edge, int length);
    @(negedge hclk);
    reset_length = length;
    reset_start  = (start_edge < hcycle) ? hcycle : start_edge;
    forever begin
      @(negedge hclk);
      if (reset_start < 0 && reset_left == 0)
        break;
    end
  endtask

  function automatic bit in_reset();
    return (reset_left > 0) || (hresetn == 1'b0);
  endfunction

endmodule
