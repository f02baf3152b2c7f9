module mxu_tb_ahb
  import mxu_tb_pkg::*;
(
  input  logic        fab_clk,
  input  logic        check_enable,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  int errors = 0;
  int accesses = 0;
  bit data_phase = 0;
  int address_cycle = 0;
  realtime address_time = 0;
  logic [33:0] sampled;
  int fab_cycle = 0;

  // reads of the status registers whenever no task holds the bus
  bit background = 0;
  bit background_owns = 0;
  bit address_taken = 0;
  int claims = 0;
  int background_reads = 0;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hburst = '0;
    hprot = '0;
    hmastlock = 0;
    hwdata = '0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %t ahb: %s", $realtime, message);
  endfunction

  // what the slave sees at each edge
  always @(posedge fab_clk) begin
    fab_cycle++;
    if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1)
      address_time = $realtime;
    address_taken = hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1;
    if (data_phase && hreadyout !== 1'b1)
      data_phase = 1;
    else
      data_phase = hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1;
  end

  // outputs hold through the input changes at the falling edge
  always @(posedge fab_clk) begin
    if (check_enable && {hreadyout, hresp, hrdata} !== sampled)
      fail($sformatf("hreadyout %b hresp %b hrdata %h changed within the cycle", hreadyout, hresp, hrdata));
  end

  // outside a transfer the slave is ready and OKAY
  always @(negedge fab_clk) begin
    sampled = {hreadyout, hresp, hrdata};
    if (check_enable && !data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b outside a transfer", hreadyout, hresp));
  end

  // a task waits for the background reads to leave the bus, the last data phase included
  task automatic claim();
    claims++;
    while (background_owns)
      @(negedge fab_clk);
  endtask

  function automatic void release_bus();
    claims--;
  endfunction

  // one read a cycle, each address phase held while the data phase ahead of it is stretched
  task automatic background_reads_loop();
    bit [11:0] order [3] = '{STATUS, FAULT_COUNT, FAULT_GROUP};
    int turn;
    bit driving;
    turn = 0;
    driving = 0;
    forever begin
      @(negedge fab_clk);
      if (driving && !address_taken)
        continue;
      driving = 0;
      if (background && claims == 0) begin
        background_owns = 1;
        driving = 1;
        hsel = 1;
        haddr = order[turn];
        htrans = 2'b10;
        hwrite = 0;
        hsize = 3'd2;
        turn = (turn + 1) % 3;
        background_reads++;
      end else if (background_owns) begin
        hsel = 0;
        htrans = 2'b00;
        if (!data_phase)
          background_owns = 0;
      end
    end
  endtask

  initial background_reads_loop();

  // single transfer from the next falling edge
  task automatic access(input bit write, input bit [11:0] address, input bit [2:0] size,
                        input bit [31:0] write_data, output bit [31:0] read_data, output bit error);
    claim();
    @(negedge fab_clk);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hburst = 3'($urandom_range(1));
    hprot = 4'($urandom());
    hmastlock = 1'($urandom());
    @(negedge fab_clk);
    address_cycle = fab_cycle;
    hsel = 1'($urandom());
    htrans = 2'b00;
    haddr = 12'($urandom());
    hwrite = 1'($urandom());
    hwdata = write_data;
    accesses++;
    if (hreadyout === 1'b1 && hresp === 1'b0) begin
      read_data = hrdata;
      error = 0;
    end else if (hreadyout === 1'b0 && hresp === 1'b1) begin
      @(negedge fab_clk);
      if (hreadyout !== 1'b1 || hresp !== 1'b1)
        fail($sformatf("second error cycle hreadyout %b hresp %b", hreadyout, hresp));
      read_data = 'x;
      error = 1;
    end else begin
      fail($sformatf("data phase hreadyout %b hresp %b", hreadyout, hresp));
      read_data = 'x;
      error = 1;
    end
    if (!write && !error && $isunknown(read_data))
      fail($sformatf("read of %h returns %h", address, read_data));
    release_bus();
  endtask

  // a write and a read in consecutive address phases
  task automatic write_then_read(input bit [11:0] write_address, input bit [31:0] write_data,
                                 input bit [11:0] read_address, output bit [31:0] read_data);
    claim();
    @(negedge fab_clk);
    hsel = 1;
    haddr = write_address;
    htrans = 2'b10;
    hwrite = 1;
    hsize = 3'd2;
    @(negedge fab_clk);
    haddr = read_address;
    hwrite = 0;
    hwdata = write_data;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("pipelined write to %h: hreadyout %b hresp %b", write_address, hreadyout, hresp));
    @(negedge fab_clk);
    hsel = 0;
    htrans = 2'b00;
    hwdata = 32'($urandom());
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("pipelined read of %h: hreadyout %b hresp %b", read_address, hreadyout, hresp));
    read_data = hrdata;
    accesses += 2;
    release_bus();
  endtask

  // back-to-back transfers, each address phase held while the slave stretches the data phase before it
  task automatic stream(ref transfer_t transfers [$]);
    int next;
    int address_index;
    int data_index;
    bit error_cycle;
    next = 0;
    address_index = -1;
    data_index = -1;
    error_cycle = 0;
    claim();
    forever begin
      @(negedge fab_clk);

      // response of the data phase in this cycle
      if (data_index >= 0) begin
        if (transfers[data_index].write)
          hwdata = transfers[data_index].data;
        if (hreadyout === 1'b1 && hresp === 1'b0 && !error_cycle) begin
          transfers[data_index].error = 0;
          if (!transfers[data_index].write) begin
            transfers[data_index].data = hrdata;
            if ($isunknown(hrdata))
              fail($sformatf("read of %h returns %h", transfers[data_index].address, hrdata));
          end
        end else if (hreadyout === 1'b0 && hresp === 1'b1 && !error_cycle) begin
          transfers[data_index].error = 1;
          error_cycle = 1;
        end else if (hreadyout === 1'b1 && hresp === 1'b1 && error_cycle) begin
          error_cycle = 0;
        end else begin
          fail($sformatf("transfer to %h: hreadyout %b hresp %b, error cycle %b", transfers[data_index].address,
                         hreadyout, hresp, error_cycle));
          error_cycle = 0;
        end
      end

      // next address phase
      if (address_index < 0) begin
        if (next < transfers.size()) begin
          address_index = next;
          next++;
          hsel = 1;
          haddr = transfers[address_index].address;
          htrans = 2'b10;
          hwrite = transfers[address_index].write;
          hsize = 3'd2;
        end else begin
          hsel = 0;
          htrans = 2'b00;
        end
      end

      // the edge ahead samples the address phase and ends the data phase when the slave is ready
      if (hreadyout === 1'b1) begin
        data_index = address_index;
        address_index = -1;
        if (data_index >= 0) begin
          transfers[data_index].sampled = fab_cycle + 1;
          accesses++;
        end else if (next >= transfers.size()) begin
          break;
        end
      end
    end
    release_bus();
  endtask

  // a read of one address in every transfer, each queued write going ahead of the next read, until stop is
  // set and the last data phase has ended
  task automatic watch(input bit [11:0] read_address, ref transfer_t writes [$], ref transfer_t transfers [$],
                       ref int ended, ref bit stop);
    int address_index;
    int data_index;
    bit error_cycle;
    address_index = -1;
    data_index = -1;
    error_cycle = 0;
    claim();
    forever begin
      @(negedge fab_clk);

      // response of the data phase in this cycle
      if (data_index >= 0) begin
        if (transfers[data_index].write)
          hwdata = transfers[data_index].data;
        if (hreadyout === 1'b1 && hresp === 1'b0 && !error_cycle) begin
          transfers[data_index].error = 0;
          if (!transfers[data_index].write) begin
            transfers[data_index].data = hrdata;
            if ($isunknown(hrdata))
              fail($sformatf("read of %h returns %h", transfers[data_index].address, hrdata));
          end
          ended++;
        end else if (hreadyout === 1'b0 && hresp === 1'b1 && !error_cycle) begin
          transfers[data_index].error = 1;
          error_cycle = 1;
        end else if (hreadyout === 1'b1 && hresp === 1'b1 && error_cycle) begin
          error_cycle = 0;
          ended++;
        end else begin
          fail($sformatf("transfer to %h: hreadyout %b hresp %b, error cycle %b", transfers[data_index].address,
                         hreadyout, hresp, error_cycle));
          error_cycle = 0;
          ended++;
        end
      end

      // next address phase
      if (address_index < 0) begin
        if (writes.size() > 0) begin
          transfers.push_back(writes.pop_front());
          address_index = transfers.size() - 1;
        end else if (!stop) begin
          transfers.push_back('{write: 0, address: read_address, data: 0, error: 0, sampled: -1});
          address_index = transfers.size() - 1;
        end
        if (address_index >= 0) begin
          hsel = 1;
          haddr = transfers[address_index].address;
          htrans = 2'b10;
          hwrite = transfers[address_index].write;
          hsize = 3'd2;
        end else begin
          hsel = 0;
          htrans = 2'b00;
        end
      end

      // the edge ahead samples the address phase and ends the data phase when the slave is ready
      if (hreadyout === 1'b1) begin
        data_index = address_index;
        address_index = -1;
        if (data_index >= 0) begin
          transfers[data_index].sampled = fab_cycle + 1;
          accesses++;
        end else begin
          break;
        end
      end
    end
    release_bus();
  endtask

  // a read of STATUS in every transfer, queued transfers going first, and once armed a START write in the first
  // transfer after a read that shows PENDING low: in that read's data phase, or after one idle cycle as a master that
  // decides on the sampled data would; with behind set a START write of the queue that ends OKAY arms it, and with
  // finish set the task ends with the armed START's data phase
  task automatic watch_pending(input bit [31:0] start_data, input bit pipelined, input bit armed, input bit behind,
                               input bit finish,
                               ref transfer_t writes [$], ref transfer_t transfers [$], ref int ended, ref bit stop,
                               ref int start_index);
    int address_index;
    int data_index;
    bit error_cycle;
    bit start_next;
    bit start_done;
    address_index = -1;
    data_index = -1;
    error_cycle = 0;
    start_next = 0;
    start_done = 0;
    start_index = -1;
    claim();
    forever begin
      @(negedge fab_clk);

      // response of the data phase in this cycle
      if (data_index >= 0) begin
        if (transfers[data_index].write)
          hwdata = transfers[data_index].data;
        if (hreadyout === 1'b1 && hresp === 1'b0 && !error_cycle) begin
          transfers[data_index].error = 0;
          if (!transfers[data_index].write) begin
            transfers[data_index].data = hrdata;
            if ($isunknown(hrdata))
              fail($sformatf("read of %h returns %h", transfers[data_index].address, hrdata));
            if (armed && start_index < 0 && transfers[data_index].address == STATUS && hrdata[1] === 1'b0)
              start_next = 1;
          end else if (transfers[data_index].address == CTRL && transfers[data_index].data[0]) begin
            if (data_index == start_index)
              start_done = 1;
            else
              armed = behind;
          end
          ended++;
        end else if (hreadyout === 1'b0 && hresp === 1'b1 && !error_cycle) begin
          transfers[data_index].error = 1;
          error_cycle = 1;
        end else if (hreadyout === 1'b1 && hresp === 1'b1 && error_cycle) begin
          error_cycle = 0;
          if (data_index == start_index)
            start_done = 1;
          ended++;
        end else begin
          fail($sformatf("transfer to %h: hreadyout %b hresp %b, error cycle %b", transfers[data_index].address,
                         hreadyout, hresp, error_cycle));
          error_cycle = 0;
          ended++;
        end
      end

      // next address phase
      if (address_index < 0) begin
        if (start_next && (pipelined || data_index < 0 || transfers[data_index].write || error_cycle)) begin
          transfers.push_back('{write: 1, address: CTRL, data: start_data, error: 0, sampled: -1});
          address_index = transfers.size() - 1;
          start_index = address_index;
          start_next = 0;
        end else if (start_next) begin
          address_index = -1;
        end else if (writes.size() > 0) begin
          transfers.push_back(writes.pop_front());
          address_index = transfers.size() - 1;
        end else if (!stop && !(finish && start_done)) begin
          transfers.push_back('{write: 0, address: STATUS, data: 0, error: 0, sampled: -1});
          address_index = transfers.size() - 1;
        end
        if (address_index >= 0) begin
          hsel = 1;
          haddr = transfers[address_index].address;
          htrans = 2'b10;
          hwrite = transfers[address_index].write;
          hsize = 3'd2;
        end else begin
          hsel = 0;
          htrans = 2'b00;
        end
      end

      // the edge ahead samples the address phase and ends the data phase when the slave is ready
      if (hreadyout === 1'b1) begin
        data_index = address_index;
        address_index = -1;
        if (data_index >= 0) begin
          transfers[data_index].sampled = fab_cycle + 1;
          accesses++;
        end else if (!start_next) begin
          break;
        end
      end
    end
    release_bus();
  endtask

  // an idle transfer to the selected slave
  task automatic idle_selected();
    claim();
    @(negedge fab_clk);
    hsel = 1;
    htrans = 2'b00;
    haddr = 12'h004;
    hwrite = 1;
    @(negedge fab_clk);
    hsel = 0;
    hwdata = 32'h1;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("idle transfer: hreadyout %b hresp %b", hreadyout, hresp));
    release_bus();
  endtask

endmodule
