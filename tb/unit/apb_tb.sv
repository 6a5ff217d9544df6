// Unit testbench of wcg_apb with both reset synchronizers and a tmem port model
`timescale 1ps / 1fs

module apb_tb;

  localparam real PCLK_PERIOD = 10000.0;
  localparam real CLK_PERIOD = 1017.25;
  localparam real DRIVE = 1000.0;
  localparam logic [31:0] INFO = {8'd1, 8'd48, 8'd16, 8'd3};
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;

  logic        pclk;
  logic        clk;
  logic        rst_n;
  logic        presetn;
  logic        rst;
  logic        prst;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        enable;
  logic        engine_idle;
  logic        error_set;
  logic [7:0]  error_id;
  logic        pivot_set;
  logic [7:0]  pivot_id;
  logic        tbl_req;
  logic        tbl_we;
  logic [7:0]  tbl_addr;
  logic [63:0] tbl_wdata;
  logic        tbl_ack;
  logic [63:0] tbl_rdata;

  integer seed;
  integer failures;
  integer checks;

  // clocks with random phases
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    pclk = 1'b0;
    clk = 1'b0;
    fork
      begin
        #(($random(seed) & 16'hffff) * 0.1);
        forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
      end
      begin
        #(($random(seed) & 16'hffff) * 0.01);
        forever #(CLK_PERIOD / 2.0) clk = !clk;
      end
    join
  end

  wcg_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  wcg_reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .rst      (prst)
  );

  wcg_apb #(
    .LANES (3)
  ) dut (
    .pclk        (pclk),
    .prst        (prst),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .clk         (clk),
    .rst         (rst),
    .enable      (enable),
    .engine_idle (engine_idle),
    .error_set   (error_set),
    .error_id    (error_id),
    .pivot_set   (pivot_set),
    .pivot_id    (pivot_id),
    .tbl_req     (tbl_req),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (tbl_rdata)
  );

  task automatic fail(input string message);
    failures = failures + 1;
    $display("FAIL %0t ps: %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    checks = checks + 1;
    if (seen !== wanted) begin
      fail($sformatf("%s: got %h, expected %h", what, seen, wanted));
    end
  endtask

  // tmem port model, with a log of every committed write
  logic [63:0] table_memory [256];
  integer      latency_min;
  integer      latency_max;
  integer      countdown;
  logic        serving;
  logic        served_we;
  logic [7:0]  served_addr;
  logic [63:0] served_wdata;
  integer      write_total;
  logic [63:0] write_data [4096];

  initial begin
    latency_min = 1;
    latency_max = 6;
    serving = 1'b0;
    write_total = 0;
    tbl_ack = 1'b0;
    tbl_rdata = '0;
    for (int n = 0; n < 256; n++) begin
      table_memory[n] = {32'hdead0000 | n, 32'hbeef0000 | n};
    end
  end

  always @(posedge clk) begin
    tbl_ack <= 1'b0;
    tbl_rdata <= {$random(seed), $random(seed)};
    if (rst) begin
      serving = 1'b0;
    end else if (tbl_req && !tbl_ack) begin
      if (!serving) begin
        serving = 1'b1;
        served_we = tbl_we;
        served_addr = tbl_addr;
        served_wdata = tbl_wdata;
        countdown = latency_min + ({$random(seed)} % (latency_max - latency_min + 1));
        if (enable || !engine_idle) begin
          fail("table port used while enabled or busy");
        end
      end else if (tbl_we !== served_we || tbl_addr !== served_addr || (served_we && tbl_wdata !== served_wdata)) begin
        fail("table request changed before tbl_ack");
      end
      if (countdown == 0) begin
        tbl_ack <= 1'b1;
        serving = 1'b0;
        if (served_we) begin
          table_memory[served_addr] = served_wdata;
          write_data[write_total] = served_wdata;
          write_total = write_total + 1;
        end
        tbl_rdata <= table_memory[served_addr];
      end else begin
        countdown = countdown - 1;
      end
    end else if (!tbl_req) begin
      serving = 1'b0;
    end
  end

  function automatic integer count_writes(input logic [63:0] data);
    integer total;
    total = 0;
    for (int i = 0; i < write_total; i++) begin
      if (write_data[i] === data) begin
        total = total + 1;
      end
    end
    return total;
  endfunction

  function automatic integer last_write_of(input logic [63:0] data);
    integer position;
    position = -1;
    for (int i = 0; i < write_total; i++) begin
      if (write_data[i] === data) begin
        position = i;
      end
    end
    return position;
  endfunction

  // core events, aligned to a register access when armed
  logic        collide_error;
  logic        collide_pivot;
  logic        error_request;
  logic        pivot_request;
  logic [7:0]  event_id;

  initial begin
    error_set = 1'b0;
    pivot_set = 1'b0;
    error_id = '0;
    pivot_id = '0;
    engine_idle = 1'b1;
    collide_error = 1'b0;
    collide_pivot = 1'b0;
    error_request = 1'b0;
    pivot_request = 1'b0;
    event_id = '0;
  end

  always @(negedge clk) begin
    logic status_write;
    status_write = dut.u_regs.access && dut.u_regs.select_status && dut.u_regs.hold_write;
    error_set <= 1'b0;
    pivot_set <= 1'b0;
    error_id <= $random(seed);
    pivot_id <= $random(seed);
    if (error_request || (collide_error && status_write)) begin
      error_set <= 1'b1;
      error_id <= event_id;
      error_request <= 1'b0;
      collide_error <= 1'b0;
    end
    if (pivot_request || (collide_pivot && status_write)) begin
      pivot_set <= 1'b1;
      pivot_id <= event_id;
      pivot_request <= 1'b0;
      collide_pivot <= 1'b0;
    end
  end

  task automatic pulse_error(input logic [7:0] id);
    event_id = id;
    error_request = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic pulse_pivot(input logic [7:0] id);
    event_id = id;
    pivot_request = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // APB master
  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  always @(negedge presetn) begin
    psel <= 1'b0;
    penable <= 1'b0;
  end

  integer wait_shortest = 1000;
  integer wait_longest = 0;

  task automatic next_pclk();
    @(posedge pclk);
    #(DRIVE);
  endtask

  // Called just after a pclk edge. Returns aborted when presetn cuts it off.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output logic error, output logic aborted);
    integer waited;
    aborted = 1'b0;
    error = 1'b0;
    rdata = 'x;
    waited = 0;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    #(DRIVE);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      penable <= 1'b1;
      forever begin
        @(negedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (pready) begin
          rdata = prdata;
          error = pslverr;
          @(posedge pclk);
          #(DRIVE);
          break;
        end
        waited = waited + 1;
        if (waited > 200) begin
          fail($sformatf("transfer to %h hangs", address));
          break;
        end
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
    if (!aborted && !error) begin
      wait_shortest = waited < wait_shortest ? waited : wait_shortest;
      wait_longest = waited > wait_longest ? waited : wait_longest;
    end
    if (!aborted && error && rdata !== '0) begin
      fail($sformatf("pslverr with prdata %h", rdata));
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input logic error_wanted);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    transfer(1'b1, address, data, rdata, error, aborted);
    expect_equal($sformatf("pslverr of write %h", address), error, error_wanted);
  endtask

  task automatic read_word(input logic [11:0] address, input logic [31:0] wanted, input logic error_wanted);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    transfer(1'b0, address, '0, rdata, error, aborted);
    expect_equal($sformatf("pslverr of read %h", address), error, error_wanted);
    expect_equal($sformatf("read %h", address), rdata, wanted);
  endtask

  function automatic logic [11:0] entry_address(input integer entry, input logic high);
    return 12'h800 + 12'(entry * 8) + (high ? 12'd4 : 12'd0);
  endfunction

  task automatic write_entry(input integer entry, input logic [63:0] value, input logic error_wanted);
    write_word(entry_address(entry, 1'b0), value[31:0], error_wanted);
    write_word(entry_address(entry, 1'b1), value[63:32], error_wanted);
  endtask

  // reset pulses
  task automatic core_reset_pulse(input integer cycles);
    rst_n = 1'b0;
    #(CLK_PERIOD * cycles);
    rst_n = 1'b1;
  endtask

  task automatic settle();
    repeat (8) next_pclk();
  endtask

  // protocol monitors
  always @(posedge pclk) begin
    if (prst === 1'b1 && (pready !== 1'b0 || pslverr !== 1'b0)) begin
      fail("pready or pslverr high during prst");
    end
    if (prst === 1'b0 && (pready === 1'bx || pslverr === 1'bx)) begin
      fail("pready or pslverr unknown");
    end
  end

  // The response words change only on the clk edge that flips the
  // acknowledge. From that flip until the bridge takes the answer, or drops
  // it on seeing the core's reset, neither the flag nor the word may change.
  logic        answer_open = 1'b0;
  logic [32:0] answer_word;
  logic        acknowledge_seen;
  integer      answers_taken = 0;
  integer      answer_resets = 0;

  always @(posedge clk) begin
    #1;
    if (dut.u_regs.acknowledge !== acknowledge_seen) begin
      answer_open = dut.u_bridge.state === 2'd1;
      answer_word = {dut.response_error, dut.response_rdata};
    end else if (answer_open && {dut.response_error, dut.response_rdata} !== answer_word) begin
      fail($sformatf("response changed from %h to %h while its acknowledge crosses",
                     answer_word, {dut.response_error, dut.response_rdata}));
      answer_open = 1'b0;
    end
    if (answer_open && rst === 1'b1) begin
      answer_resets = answer_resets + 1;
    end
    acknowledge_seen = dut.u_regs.acknowledge;
  end

  always @(posedge pclk) begin
    if (answer_open && dut.u_bridge.state === 2'd1
        && (dut.core_reset === 1'b1 || dut.u_bridge.outstanding === 1'b0)) begin
      checks = checks + 1;
      if ({dut.response_error, dut.response_rdata} !== answer_word) begin
        fail($sformatf("bridge sampled response %h, answered %h",
                       {dut.response_error, dut.response_rdata}, answer_word));
      end
      answer_open = 1'b0;
      answers_taken = answers_taken + 1;
    end
  end

  // coverage of the reset races
  integer released_outstanding;
  integer reset_in_wait;

  initial begin
    released_outstanding = 0;
    reset_in_wait = 0;
  end

  always @(negedge prst) begin
    if (dut.u_bridge.outstanding === 1'b1) begin
      released_outstanding = released_outstanding + 1;
    end
  end

  always @(posedge dut.core_reset) begin
    if (dut.u_bridge.state == 2'd1) begin
      reset_in_wait = reset_in_wait + 1;
    end
  end

  // reset synchronizer latency, in edges of its own clock
  task automatic count_edges(input logic is_core, input logic level, output integer edges);
    edges = 0;
    while ((is_core ? rst : prst) !== level && edges < 10) begin
      if (is_core) begin
        @(posedge clk);
      end else begin
        @(posedge pclk);
      end
      #1;
      edges = edges + 1;
    end
  endtask

  task automatic check_latency(input logic is_core, input logic level, input integer edges);
    string name;
    name = "prst";
    if (is_core) begin
      name = "rst";
    end
    checks = checks + 1;
    if (level && edges != 2) begin
      fail($sformatf("%s rises %0d edges after its input falls", name, edges));
    end
    if (!level && edges != 5 && edges != 6) begin
      fail($sformatf("%s falls %0d edges after its input rises", name, edges));
    end
  endtask

  always @(negedge rst_n) begin
    integer edges;
    if (rst === 1'b0) begin
      count_edges(1'b1, 1'b1, edges);
      check_latency(1'b1, 1'b1, edges);
    end
  end

  always @(posedge rst_n) begin
    integer edges;
    if (rst === 1'b1) begin
      count_edges(1'b1, 1'b0, edges);
      check_latency(1'b1, 1'b0, edges);
    end
  end

  always @(negedge presetn) begin
    integer edges;
    if (prst === 1'b0) begin
      count_edges(1'b0, 1'b1, edges);
      check_latency(1'b0, 1'b1, edges);
    end
  end

  always @(posedge presetn) begin
    integer edges;
    if (prst === 1'b1) begin
      count_edges(1'b0, 1'b0, edges);
      check_latency(1'b0, 1'b0, edges);
    end
  end

  logic rst_before;

  always @(posedge clk) begin
    if (rst_before === 1'b1 && tbl_req !== 1'b0) begin
      fail("tbl_req held through rst");
    end
    rst_before <= rst;
  end

  // tests
  logic [11:0] unmapped_list [8] = '{12'h00c, 12'h010, 12'h020, 12'h100, 12'h3fc, 12'h400, 12'h7f8, 12'h7fc};

  integer entry_list [6] = '{0, 1, 95, 96, 192, 255};

  task automatic test_registers();
    $display("registers");
    read_word(12'h000, INFO, 1'b0);
    read_word(12'h003, INFO, 1'b0);
    read_word(CTRL, 32'd0, 1'b0);
    read_word(STATUS, 32'd1, 1'b0);
    write_word(12'h000, 32'h12345678, 1'b0);
    read_word(12'h000, INFO, 1'b0);
    write_word(CTRL, 32'hffffffff, 1'b0);
    expect_equal("enable after write", enable, 1'b1);
    read_word(CTRL, 32'd1, 1'b0);
    read_word(12'h006, 32'd1, 1'b0);
    write_word(CTRL, 32'hfffffffe, 1'b0);
    expect_equal("enable after clear", enable, 1'b0);
    read_word(CTRL, 32'd0, 1'b0);
    engine_idle = 1'b0;
    read_word(STATUS, 32'd0, 1'b0);
    engine_idle = 1'b1;
    read_word(STATUS, 32'd1, 1'b0);
    write_word(STATUS, 32'hfffffff9, 1'b0);
    read_word(STATUS, 32'd1, 1'b0);
  endtask

  task automatic test_status();
    $display("status");
    pulse_error(8'h5a);
    read_word(STATUS, 32'h00005a03, 1'b0);
    pulse_pivot(8'hc3);
    read_word(STATUS, 32'h00c35a07, 1'b0);
    write_word(STATUS, 32'h00000001, 1'b0);
    read_word(STATUS, 32'h00c35a07, 1'b0);
    write_word(STATUS, 32'h00000002, 1'b0);
    read_word(STATUS, 32'h00c35a05, 1'b0);
    pulse_error(8'h11);
    write_word(STATUS, 32'h00000004, 1'b0);
    read_word(STATUS, 32'h00c31103, 1'b0);
    write_word(STATUS, 32'hffffffff, 1'b0);
    read_word(STATUS, 32'h00c31101, 1'b0);

    // set and clear in one cycle
    event_id = 8'h77;
    collide_error = 1'b1;
    write_word(STATUS, 32'h00000002, 1'b0);
    expect_equal("error collision consumed", collide_error, 1'b0);
    read_word(STATUS, 32'h00c37703, 1'b0);
    event_id = 8'h99;
    collide_pivot = 1'b1;
    write_word(STATUS, 32'h00000006, 1'b0);
    expect_equal("pivot collision consumed", collide_pivot, 1'b0);
    read_word(STATUS, 32'h00997705, 1'b0);
    write_word(STATUS, 32'h00000006, 1'b0);
    read_word(STATUS, 32'h00997701, 1'b0);
  endtask

  task automatic test_unmapped();
    integer writes_before;
    $display("unmapped");
    write_word(CTRL, 32'd1, 1'b0);
    foreach (unmapped_list[i]) begin
      read_word(unmapped_list[i], 32'd0, 1'b1);
      write_word(unmapped_list[i], 32'd0, 1'b1);
    end
    read_word(CTRL, 32'd1, 1'b0);
    write_word(CTRL, 32'd0, 1'b0);
    writes_before = write_total;
    foreach (unmapped_list[i]) begin
      write_word(unmapped_list[i], 32'hffffffff, 1'b1);
    end
    read_word(CTRL, 32'd0, 1'b0);
    read_word(STATUS, 32'h00997701, 1'b0);
    expect_equal("table writes from unmapped", write_total, writes_before);
  endtask

  task automatic test_table();
    integer writes_before;
    logic [63:0] value;
    $display("table");
    foreach (entry_list[i]) begin
      value = {$random(seed), $random(seed)};
      writes_before = write_total;
      write_word(entry_address(entry_list[i], 1'b0), value[31:0], 1'b0);
      expect_equal("low half commits nothing", write_total, writes_before);
      write_word(entry_address(entry_list[i], 1'b1), value[63:32], 1'b0);
      expect_equal("high half commits once", write_total, writes_before + 1);
      expect_equal("stored entry", table_memory[entry_list[i]], value);
    end
    foreach (entry_list[i]) begin
      read_word(entry_address(entry_list[i], 1'b0), table_memory[entry_list[i]][31:0], 1'b0);
      read_word(entry_address(entry_list[i], 1'b1), table_memory[entry_list[i]][63:32], 1'b0);
    end

    // two high halves share one staged low half
    write_word(entry_address(7, 1'b0), 32'h0000aaaa, 1'b0);
    write_word(entry_address(7, 1'b1), 32'h11111111, 1'b0);
    write_word(entry_address(8, 1'b1), 32'h22222222, 1'b0);
    expect_equal("entry 7", table_memory[7], 64'h11111111_0000aaaa);
    expect_equal("entry 8", table_memory[8], 64'h22222222_0000aaaa);

    // refused while enabled or busy
    for (int mode = 0; mode < 2; mode++) begin
      write_word(entry_address(9, 1'b0), 32'h0000bbbb, 1'b0);
      if (mode == 0) begin
        write_word(CTRL, 32'd1, 1'b0);
      end else begin
        engine_idle = 1'b0;
      end
      writes_before = write_total;
      read_word(entry_address(9, 1'b0), 32'd0, 1'b1);
      read_word(entry_address(9, 1'b1), 32'd0, 1'b1);
      write_word(entry_address(9, 1'b0), 32'h0000cccc, 1'b1);
      write_word(entry_address(9, 1'b1), 32'h33333333, 1'b1);
      expect_equal("refused table writes", write_total, writes_before);
      if (mode == 0) begin
        read_word(STATUS, 32'h00997701, 1'b0);
        write_word(CTRL, 32'd0, 1'b0);
      end else begin
        read_word(STATUS, 32'h00997700, 1'b0);
        engine_idle = 1'b1;
      end
      write_word(entry_address(9, 1'b1), 32'h44444444, 1'b0);
      expect_equal("staging kept through refusal", table_memory[9], 64'h44444444_0000bbbb);
    end
  endtask

  task automatic test_staging_reset();
    $display("staging reset");
    write_word(entry_address(20, 1'b0), 32'h5555aaaa, 1'b0);
    core_reset_pulse(64);
    settle();
    write_word(entry_address(20, 1'b1), 32'h66666666, 1'b0);
    expect_equal("staging cleared by rst", table_memory[20], 64'h66666666_00000000);
    read_word(STATUS, 32'd1, 1'b0);
  endtask

  // presetn in each pclk cycle of a transfer, then an access in the first
  // pclk cycle after presetn rises
  task automatic test_presetn_sweep(input integer kind, input integer slow);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    logic [63:0] cut_value;
    logic [63:0] checked_value;
    integer      cut_at;
    integer      cut_taken;
    $display("presetn sweep, kind %0d, slow %0d", kind, slow);
    cut_taken = 0;
    if (slow != 0) begin
      latency_min = 150;
      latency_max = 350;
    end
    for (cut_at = 0; cut_at < (slow != 0 ? 20 : 10); cut_at++) begin
      cut_value = {16'hc000 | 16'(cut_at), 16'(kind + 2 * slow), $random(seed)};
      checked_value = {16'hd000 | 16'(cut_at), 16'(kind + 2 * slow), $random(seed)};
      if ($random(seed) & 1) begin
        read_word(12'h000, INFO, 1'b0);
      end
      if (kind == 0) begin
        write_entry(31, ~checked_value, 1'b0);
        write_word(entry_address(30, 1'b0), cut_value[31:0], 1'b0);
      end
      fork
        begin
          if (kind == 0) begin
            transfer(1'b1, entry_address(30, 1'b1), cut_value[63:32], rdata, error, aborted);
          end else begin
            transfer(1'b1, CTRL, 32'd1, rdata, error, aborted);
          end
        end
        begin
          #(PCLK_PERIOD * cut_at + ({$random(seed)} % 10000));
          presetn = 1'b0;
          #(PCLK_PERIOD * 4 + ({$random(seed)} % 10000));
          presetn = 1'b1;
        end
      join

      // first cycle after presetn
      next_pclk();
      if (kind == 0) begin
        transfer(1'b0, entry_address(31, 1'b1), 32'd0, rdata, error, aborted);
        expect_equal("first access after presetn", {aborted, error, rdata}, {2'b00, ~checked_value[63:32]});
        write_word(entry_address(30, 1'b0), checked_value[31:0], 1'b0);
        write_word(entry_address(30, 1'b1), checked_value[63:32], 1'b0);
        read_word(entry_address(30, 1'b0), checked_value[31:0], 1'b0);
        read_word(entry_address(30, 1'b1), checked_value[63:32], 1'b0);
        checks = checks + 1;
        if (count_writes(cut_value) > 1) begin
          fail($sformatf("cut-off write at cycle %0d taken %0d times", cut_at, count_writes(cut_value)));
        end
        cut_taken = cut_taken + count_writes(cut_value);
        if (count_writes(checked_value) != 1) begin
          fail($sformatf("checked write after cut at cycle %0d taken %0d times", cut_at, count_writes(checked_value)));
        end
        if (last_write_of(cut_value) > last_write_of(checked_value)) begin
          fail($sformatf("cut-off write at cycle %0d landed late", cut_at));
        end
      end else begin
        transfer(1'b0, 12'h000, 32'd0, rdata, error, aborted);
        expect_equal("first access after presetn", {aborted, error, rdata}, {2'b00, INFO});
        write_word(CTRL, 32'd0, 1'b0);
        read_word(CTRL, 32'd0, 1'b0);
        settle();
        read_word(CTRL, 32'd0, 1'b0);
      end
    end
    if (kind == 0) begin
      $display("  cut-off writes taken %0d of %0d", cut_taken, cut_at);
    end
    latency_min = 1;
    latency_max = 6;
  endtask

  // rst_n in each clk cycle of a transfer
  task automatic test_rst_sweep(input integer kind, input integer slow);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    logic [63:0] cut_value;
    integer      cut_at;
    integer      answered_error;
    integer      answered_ok;
    integer      first_refused;
    $display("rst sweep, kind %0d, slow %0d", kind, slow);
    first_refused = 0;
    answered_error = 0;
    answered_ok = 0;
    if (slow != 0) begin
      latency_min = 30;
      latency_max = 40;
    end
    for (cut_at = 0; cut_at < (slow != 0 ? 110 : 80); cut_at++) begin
      cut_value = {16'ha000 | 16'(cut_at), 16'(kind + 4 * slow), $random(seed)};
      if ($random(seed) & 1) begin
        read_word(12'h000, INFO, 1'b0);
      end
      if (kind == 0) begin
        write_word(entry_address(40, 1'b0), cut_value[31:0], 1'b0);
      end else begin
        write_word(CTRL, 32'd0, 1'b0);
      end
      fork
        begin
          if (kind == 0) begin
            transfer(1'b1, entry_address(40, 1'b1), cut_value[63:32], rdata, error, aborted);
          end else begin
            transfer(1'b0, 12'h000, 32'd0, rdata, error, aborted);
          end
        end
        begin
          #(CLK_PERIOD * cut_at + ({$random(seed)} % 1000));
          core_reset_pulse(64);
        end
      join
      if (error) begin
        answered_error = answered_error + 1;
      end else begin
        answered_ok = answered_ok + 1;
      end
      checks = checks + 1;
      if (kind == 0 && count_writes(cut_value) > 1) begin
        fail($sformatf("write cut by rst at cycle %0d taken twice", cut_at));
      end
      if (kind == 0 && !error && count_writes(cut_value) != 1) begin
        fail($sformatf("write completed writes_before rst at cycle %0d not taken", cut_at));
      end
      if (kind == 1 && !error && rdata !== INFO) begin
        fail($sformatf("read cut by rst at cycle %0d returned %h", cut_at, rdata));
      end

      // first cycle after rst_n, answered, normal once rst has crossed
      next_pclk();
      transfer(1'b0, STATUS, 32'd0, rdata, error, aborted);
      expect_equal("first read after rst_n", rdata, error ? 32'd0 : 32'd1);
      first_refused = first_refused + int'(error);
      settle();
      read_word(STATUS, 32'd1, 1'b0);
      read_word(CTRL, 32'd0, 1'b0);
      if (kind == 0) begin
        write_word(entry_address(41, 1'b1), cut_value[63:32] ^ 32'hffffffff, 1'b0);
        expect_equal("entry after rst", table_memory[41], {cut_value[63:32] ^ 32'hffffffff, 32'd0});
        checks = checks + 1;
        if (count_writes(cut_value) > 1) begin
          fail($sformatf("write cut by rst at cycle %0d repeated", cut_at));
        end
      end
    end
    latency_min = 1;
    latency_max = 6;
    $display("  answered with pslverr %0d, normally %0d, first access after rst_n refused %0d", answered_error, answered_ok, first_refused);
  endtask

  // rst rising in each clk cycle from the core's answer to the bridge's
  // sampling edge: the answer must reach prdata and pslverr unchanged, or
  // the access ends with pslverr and zero data
  task automatic test_answer_reset();
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    integer      after;
    integer      answered_error;
    integer      answered_ok;
    integer      resets_before;
    integer      covered;
    $display("rst after the answer");
    answered_error = 0;
    answered_ok = 0;
    covered = 0;
    for (after = 0; after < 40; after++) begin
      if ($random(seed) & 1) begin
        read_word(STATUS, 32'd1, 1'b0);
      end
      resets_before = answer_resets;
      fork
        transfer(1'b0, 12'h000, 32'd0, rdata, error, aborted);
        begin
          // the request reaches the core on this edge and the answer
          // leaves on the next, so rst rises on answer edge + after + 1
          @(dut.request_core);
          repeat (after) @(posedge clk);
          #(100 + {$random(seed)} % 700);
          core_reset_pulse(64);
        end
      join
      if (answer_resets != resets_before) begin
        covered = covered + 1;
      end
      checks = checks + 1;
      if (aborted || (error ? rdata !== 32'd0 : rdata !== INFO)) begin
        fail($sformatf("read with rst %0d cycles after the answer: pslverr %b, prdata %h",
                       after + 1, error, rdata));
      end
      if (error) begin
        answered_error = answered_error + 1;
      end else begin
        answered_ok = answered_ok + 1;
      end
      settle();
      read_word(12'h000, INFO, 1'b0);
    end
    $display("  answered with pslverr %0d, normally %0d, rst high while an answer crossed %0d times",
             answered_error, answered_ok, covered);
    checks = checks + 1;
    if (covered < 10) begin
      fail($sformatf("rst was high while an answer crossed in only %0d of 40 reads", covered));
    end
  endtask

  // long rst_n with traffic
  task automatic test_long_reset();
    integer writes_before;
    $display("long rst");
    write_entry(50, 64'h01234567_89abcdef, 1'b0);
    write_word(CTRL, 32'd1, 1'b0);
    writes_before = write_total;
    rst_n = 1'b0;
    settle();
    repeat (4) begin
      read_word(12'h000, 32'd0, 1'b1);
      read_word(CTRL, 32'd0, 1'b1);
      read_word(STATUS, 32'd0, 1'b1);
      write_word(CTRL, 32'd1, 1'b1);
      write_word(STATUS, 32'hffffffff, 1'b1);
      read_word(entry_address(50, 1'b0), 32'd0, 1'b1);
      write_word(entry_address(50, 1'b0), 32'h0, 1'b1);
      write_word(entry_address(50, 1'b1), 32'h0, 1'b1);
      read_word(12'h00c, 32'd0, 1'b1);
    end
    expect_equal("enable in rst", enable, 1'b0);
    expect_equal("table writes in rst", write_total, writes_before);
    rst_n = 1'b1;
    settle();
    read_word(CTRL, 32'd0, 1'b0);
    read_word(entry_address(50, 1'b0), 32'h89abcdef, 1'b0);
    read_word(entry_address(50, 1'b1), 32'h01234567, 1'b0);
  endtask

  // both resets, first access as soon as both inputs are high
  task automatic test_both_resets();
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    integer      first_refused;
    $display("both resets");
    first_refused = 0;
    for (int order = 0; order < 4; order++) begin
      write_word(CTRL, 32'd1, 1'b0);
      fork
        core_reset_pulse(64 + order * 20);
        begin
          #({$random(seed)} % 20000);
          presetn = 1'b0;
          #(PCLK_PERIOD * 4);
          presetn = 1'b1;
        end
      join
      next_pclk();
      transfer(1'b0, CTRL, 32'd0, rdata, error, aborted);
      expect_equal("first access after both", {aborted, rdata}, 33'd0);
      first_refused = first_refused + int'(error);
      settle();
      read_word(CTRL, 32'd0, 1'b0);
      read_word(12'h000, INFO, 1'b0);
    end
    $display("  first access refused %0d of 4", first_refused);
  endtask

  // random accesses against a reference of the registers
  task automatic test_random();
    logic        model_enable;
    logic [2:0]  model_flags;
    logic [7:0]  model_error_id;
    logic [7:0]  model_pivot_id;
    logic [31:0] model_staged;
    logic [31:0] data;
    integer      entry;
    integer      choice;
    $display("random");
    write_word(STATUS, 32'h6, 1'b0);
    write_word(CTRL, 32'd0, 1'b0);
    write_word(entry_address(0, 1'b0), 32'd0, 1'b0);
    model_enable = 1'b0;
    model_flags = 3'b001;
    model_error_id = 8'h00;
    model_pivot_id = 8'h00;
    model_staged = 32'd0;
    repeat (400) begin
      choice = {$random(seed)} % 10;
      data = $random(seed);
      entry = {$random(seed)} % 256;
      case (choice)
        0: begin
          write_word(CTRL, data, 1'b0);
          model_enable = data[0];
        end
        1: read_word(CTRL, {31'd0, model_enable}, 1'b0);
        2: read_word(STATUS, {8'd0, model_pivot_id, model_error_id, 5'd0, model_flags}, 1'b0);
        3: begin
          write_word(STATUS, data, 1'b0);
          model_flags[2:1] = model_flags[2:1] & ~data[2:1];
        end
        4: begin
          pulse_error(data[7:0]);
          model_flags[1] = 1'b1;
          model_error_id = data[7:0];
        end
        5: begin
          pulse_pivot(data[15:8]);
          model_flags[2] = 1'b1;
          model_pivot_id = data[15:8];
        end
        6: begin
          write_word(entry_address(entry, 1'b0), data, model_enable);
          if (!model_enable) begin
            model_staged = data;
          end
        end
        7: begin
          write_word(entry_address(entry, 1'b1), data, model_enable);
          if (!model_enable) begin
            expect_equal("random table write", table_memory[entry], {data, model_staged});
          end
        end
        8: read_word(entry_address(entry, data[0]), model_enable ? 32'd0 : (data[0] ? table_memory[entry][63:32] : table_memory[entry][31:0]), model_enable);
        default: read_word(12'h00c + 12'(4 * ({$random(seed)} % 500)), 32'd0, 1'b1);
      endcase
    end
  endtask

  initial begin
    failures = 0;
    checks = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(CLK_PERIOD * 64);
    presetn = 1'b1;
    rst_n = 1'b1;
    settle();

    test_registers();
    test_status();
    test_unmapped();
    test_table();
    test_staging_reset();
    test_presetn_sweep(0, 0);
    test_presetn_sweep(1, 0);
    test_presetn_sweep(0, 1);
    test_presetn_sweep(1, 1);
    test_rst_sweep(0, 0);
    test_rst_sweep(1, 0);
    test_rst_sweep(0, 1);
    test_answer_reset();
    test_long_reset();
    test_both_resets();
    test_random();

    settle();
    $display("presetn released with an access outstanding %0d times, core reset seen during a wait %0d times",
             released_outstanding, reset_in_wait);
    $display("answers taken or dropped by the bridge %0d, clk edges in core reset while one crossed %0d",
             answers_taken, answer_resets);
    $display("wait states of answered accesses: %0d to %0d", wait_shortest, wait_longest);
    $display("%0d checks, %0d table writes, %0d failures", checks, write_total, failures);
    if (failures != 0) begin
      $fatal(1, "apb_tb FAILED");
    end
    $display("apb_tb PASSED");
    $finish;
  end

endmodule
