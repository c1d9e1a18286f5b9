`timescale 1ps/1ps
// Unit test of the register port and the register file across both clocks and both resets.
module registers_tb;

  localparam int          MAC_LANES   = 4;
  localparam logic [31:0] ID_VALUE    = 32'h4353_4945;
  localparam int          CFG_PERIOD  = 4000;
  localparam int          ACK_TIMEOUT = 200;       // cfg_clk cycles before an access counts as hung
  localparam int          LATE_ACK    = 20000;     // ps after core_rst_n falls beyond which cfg_ack must carry an error

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_REPORT_COUNT  = 16'h000C;
  localparam logic [15:0] ADDR_ERROR_COUNT   = 16'h0010;
  localparam logic [15:0] ADDR_CONFIG        = 16'h0024;
  localparam logic [15:0] ADDR_SCRATCH       = 16'h0028;

  // CLOCKS AND RESETS
  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;
  logic core_reset;
  logic cfg_reset;

  // REGISTER PORT PINS
  logic        cfg_req   = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr  = 16'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic        cfg_error;
  logic [31:0] cfg_rdata;

  // CROSSING
  logic        request_level;
  logic        request_seen;         // request level as the register file sees it
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge_level;
  logic        acknowledge_seen;     // acknowledge level as the register port sees it
  bit          stale_request     = 1'b0;
  bit          stale_acknowledge = 1'b0;
  logic [31:0] response_rdata;
  logic        response_error;

  // ENGINE SIDE
  logic        enable;
  logic        report_sent      = 1'b0;
  logic [63:0] report_beat0     = 64'd0;
  logic [63:0] report_beat1     = 64'd0;
  logic        factor_clamp     = 1'b0;
  logic        hypothesis_clamp = 1'b0;
  logic        input_done       = 1'b0;
  logic [3:0]  input_error_code = 4'd0;
  logic        busy             = 1'b0;

  // RESULTS
  int passed = 0;
  int failed = 0;

  // EXPECTED REGISTERS
  logic        expect_enable;
  logic [31:0] expect_scratch;
  logic [2:0]  expect_flags;       // input_error, hypothesis_clamp, factor_clamp
  logic [3:0]  expect_code;
  logic [31:0] expect_reports;
  logic [31:0] expect_errors;
  logic [63:0] expect_beat0;
  logic [63:0] expect_beat1;

  reset_sync u_reset_core (
    .clk    (core_clk),
    .reset_n(core_rst_n),
    .reset  (core_reset)
  );

  reset_sync u_reset_cfg (
    .clk    (cfg_clk),
    .reset_n(cfg_rst_n),
    .reset  (cfg_reset)
  );

  register_port u_port (
    .clk              (cfg_clk),
    .reset            (cfg_reset),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_error        (cfg_error),
    .cfg_rdata        (cfg_rdata),
    .core_reset       (core_reset),
    .request_level    (request_level),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .acknowledge_level(acknowledge_seen),
    .response_rdata   (response_rdata),
    .response_error   (response_error)
  );

  register_file #(
    .MAC_LANES(MAC_LANES)
  ) u_file (
    .clk              (core_clk),
    .free_clk         (core_clk),
    .reset            (core_reset),
    .scan_en          (1'b0),
    .request_level    (request_seen),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .acknowledge_level(acknowledge_level),
    .response_rdata   (response_rdata),
    .response_error   (response_error),
    .enable           (enable),
    .report_sent      (report_sent),
    .report_beat0     (report_beat0),
    .report_beat1     (report_beat1),
    .factor_clamp     (factor_clamp),
    .hypothesis_clamp (hypothesis_clamp),
    .input_done       (input_done),
    .input_error_code (input_error_code),
    .busy             (busy),
    .active           ()
  );

  // A level left high by the other side is emulated by holding it at 1 for a while.
  assign request_seen     = request_level | stale_request;
  assign acknowledge_seen = acknowledge_level | stale_acknowledge;

  // Both clocks start at a random phase. core_clk alternates 470 and 471 ps halves for 941 ps.
  initial begin
    #($urandom_range(0, 940));
    forever begin
      core_clk = 1'b1;
      #470;
      core_clk = 1'b0;
      #471;
    end
  end

  initial begin
    #($urandom_range(0, CFG_PERIOD - 1));
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  // CHECKS
  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", message);
    end
  endtask

  // PROTOCOL MONITORS
  // The held request bus must not move while the core can see the request level.
  logic        last_level   = 1'b0;
  logic [48:0] last_request;
  always @(posedge core_clk) begin
    if (last_level && request_level && {request_write, request_addr, request_wdata} !== last_request) begin
      failed++;
      $error("request bus moved while the request level was high");
    end
    if (request_level && $isunknown({request_write, request_addr, request_wdata})) begin
      failed++;
      $error("request bus unknown while the request level was high");
    end
    last_level   <= request_level;
    last_request <= {request_write, request_addr, request_wdata};
  end

  // The response must hold while cfg_ack is high, and cfg_ack must follow cfg_req.
  logic        last_ack = 1'b0;
  logic [32:0] last_response;
  logic        reset_seen;
  always @(posedge cfg_clk) begin
    reset_seen = cfg_reset;
    #1;
    if (reset_seen && (cfg_ack || cfg_error || cfg_rdata != 32'd0 || request_level)) begin
      failed++;
      $error("cfg side active during its reset");
    end
    if (last_ack && cfg_ack && {cfg_error, cfg_rdata} !== last_response) begin
      failed++;
      $error("response moved while cfg_ack was high");
    end
    last_ack      = cfg_ack;
    last_response = {cfg_error, cfg_rdata};
  end

  // MODEL
  task automatic model_reset();
    expect_enable  = 1'b1;
    expect_scratch = 32'd0;
    expect_flags   = 3'd0;
    expect_code    = 4'd0;
    expect_reports = 32'd0;
    expect_errors  = 32'd0;
    expect_beat0   = 64'd0;
    expect_beat1   = 64'd0;
  endtask

  function automatic logic [31:0] expected_value(input logic [15:0] addr);
    case (addr)
      16'h0000: return ID_VALUE;
      16'h0004: return {31'd0, expect_enable};
      16'h0008: return {24'd0, expect_code, expect_flags, busy};
      16'h000C: return expect_reports;
      16'h0010: return expect_errors;
      16'h0014: return expect_beat0[31:0];
      16'h0018: return expect_beat0[63:32];
      16'h001C: return expect_beat1[31:0];
      16'h0020: return expect_beat1[63:32];
      16'h0024: return 32'(MAC_LANES);
      16'h0028: return expect_scratch;
      default:  return 32'd0;
    endcase
  endfunction

  function automatic bit mapped(input logic [15:0] addr);
    return addr[1:0] == 2'd0 && addr <= 16'h0028;
  endfunction

  function automatic bit writable(input logic [15:0] addr);
    return addr == ADDR_CONTROL || addr == ADDR_STATUS || addr == ADDR_SCRATCH;
  endfunction

  task automatic model_write(input logic [15:0] addr, input logic [31:0] wdata);
    case (addr)
      ADDR_CONTROL: expect_enable = wdata[0];
      ADDR_SCRATCH: expect_scratch = wdata;
      ADDR_STATUS: begin
        expect_flags = expect_flags & ~wdata[3:1];
        if (wdata[3]) begin
          expect_code = 4'd0;
        end
      end
      default: ;
    endcase
  endtask

  // REQUESTER
  int unsigned ack_cycles;
  time         ack_time;

  // One four-phase access. With drop_on_reset the requester lowers cfg_req during a cfg reset, as a
  // requester in the same reset domain would, and reports the access as aborted.
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output bit aborted,
                        input bit drop_on_reset = 1'b1, input int lead = 1000);
    int cycles;
    aborted = 1'b0;
    rdata   = 32'd0;
    error   = 1'b0;
    #(lead);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cycles    = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
      if (drop_on_reset && (!cfg_rst_n || cfg_reset)) begin
        aborted = 1'b1;
      end
    end while (!cfg_ack && !aborted && cycles < ACK_TIMEOUT);
    ack_cycles = cycles;
    ack_time   = $time;
    if (!aborted) begin
      check(cfg_ack, $sformatf("access to 0x%04h hung", addr));
      rdata = cfg_rdata;
      error = cfg_error;
    end
    #1000;
    cfg_req   = 1'b0;
    cfg_write = 1'bx;
    cfg_addr  = 16'hxxxx;
    cfg_wdata = 32'hxxxxxxxx;
    cycles    = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (cfg_ack && cycles < ACK_TIMEOUT);
    check(!cfg_ack, "cfg_ack stuck high");
    check(aborted || cycles == 3, $sformatf("cfg_ack fell %0d edges after cfg_req", cycles));
  endtask

  // An access whose outcome is known, checked against the model.
  task automatic expect_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata = 32'd0);
    logic [31:0] rdata;
    logic        error;
    logic [31:0] expected;
    bit          aborted;
    bit          refuse;
    expected = expected_value(addr);
    refuse   = !mapped(addr) || (write && !writable(addr));
    access(write, addr, wdata, rdata, error, aborted);
    if (refuse) begin
      check(error === 1'b1 && rdata === 32'd0, $sformatf("%s 0x%04h: error %b data %h, expected a refusal",
            write ? "write" : "read", addr, error, rdata));
    end else if (write) begin
      check(error === 1'b0 && rdata === 32'd0, $sformatf("write 0x%04h: error %b data %h", addr, error, rdata));
      model_write(addr, wdata);
    end else begin
      check(error === 1'b0 && rdata === expected, $sformatf("read 0x%04h: error %b data %h, expected %h",
            addr, error, rdata, expected));
    end
  endtask

  task automatic check_all_registers();
    for (int address = 0; address <= 16'h0028; address += 4) begin
      expect_access(1'b0, 16'(address));
    end
    check(enable === expect_enable, "enable output differs from CONTROL");
  endtask

  // ENGINE EVENTS
  task automatic engine_cycle();
    @(posedge core_clk);
    #100;
  endtask

  task automatic send_report(input logic [63:0] beat0, input logic [63:0] beat1);
    engine_cycle();
    report_sent  = 1'b1;
    report_beat0 = beat0;
    report_beat1 = beat1;
    engine_cycle();
    report_sent  = 1'b0;
    report_beat0 = 64'hx;
    report_beat1 = 64'hx;
    expect_reports++;
    expect_beat0 = beat0;
    expect_beat1 = beat1;
  endtask

  task automatic end_input(input logic [3:0] code);
    engine_cycle();
    input_done       = 1'b1;
    input_error_code = code;
    engine_cycle();
    input_done       = 1'b0;
    input_error_code = 4'hx;
    if (code != 4'd0) begin
      expect_errors++;
      expect_flags[2] = 1'b1;
      expect_code     = code;
    end
  endtask

  task automatic pulse_clamps(input bit factor, input bit hypothesis);
    engine_cycle();
    factor_clamp     = factor;
    hypothesis_clamp = hypothesis;
    engine_cycle();
    factor_clamp     = 1'b0;
    hypothesis_clamp = 1'b0;
    expect_flags[0] = expect_flags[0] | factor;
    expect_flags[1] = expect_flags[1] | hypothesis;
  endtask

  // Wait for the core edge that performs the access, and drive the engine inputs into it.
  task automatic before_execute_edge();
    do begin
      @(posedge core_clk);
      #100;
    end while (u_file.state != u_file.EXECUTE);
  endtask

  // RESETS
  int cfg_reset_ends = 0;
  always @(negedge cfg_reset) begin
    cfg_reset_ends++;
  end

  task automatic wait_cfg_reset_end(input int ends_before);
    wait (cfg_reset_ends != ends_before);
  endtask

  task automatic wait_core_running();
    while (core_reset !== 1'b0 || u_file.state != u_file.IDLE) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_cfg_running();
    while (cfg_reset !== 1'b0 || u_port.state != u_port.IDLE || u_port.core_in_reset) begin
      @(posedge cfg_clk);
    end
  endtask

  task automatic pulse_core_reset(input int width);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int width);
    cfg_rst_n = 1'b0;
    #(width);
    cfg_rst_n = 1'b1;
  endtask

  // TESTS
  task automatic test_reset_values();
    check_all_registers();
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      value = $urandom();
      expect_access(1'b1, ADDR_SCRATCH, value);
      expect_access(1'b0, ADDR_SCRATCH);
    end
    expect_access(1'b1, ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_access(1'b0, ADDR_CONTROL);
    check(enable === 1'b0, "CONTROL.enable did not clear");
    expect_access(1'b1, ADDR_CONTROL, 32'h0000_0001);
    expect_access(1'b0, ADDR_CONTROL);
    check(enable === 1'b1, "CONTROL.enable did not set");
    busy = 1'b1;
    expect_access(1'b0, ADDR_STATUS);
    busy = 1'b0;
    expect_access(1'b0, ADDR_STATUS);
    check_all_registers();
  endtask

  task automatic test_refused();
    logic [15:0] address;
    logic [15:0] unmapped [8] = '{16'h002C, 16'h0030, 16'h0040, 16'h0068, 16'h0100, 16'h4028, 16'h8000, 16'hFFFC};
    expect_access(1'b1, ADDR_SCRATCH, 32'h5A5A_A5A5);
    foreach (unmapped[i]) begin
      expect_access(1'b0, unmapped[i]);
      expect_access(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    for (int i = 0; i < 12; i++) begin
      address = 16'($urandom_range(0, 16'h002B));
      address[1:0] = 2'($urandom_range(1, 3));
      expect_access(1'b0, address);
      expect_access(1'b1, address, 32'h0000_0000);
    end
    for (int address_ro = 0; address_ro <= 16'h0024; address_ro += 4) begin
      if (!writable(16'(address_ro))) begin
        expect_access(1'b1, 16'(address_ro), 32'hFFFF_FFFF);
      end
    end
    check_all_registers();
  endtask

  task automatic test_engine_events();
    logic [63:0] beat0;
    logic [63:0] beat1;
    for (int i = 0; i < 3; i++) begin
      beat0 = {$urandom(), $urandom()};
      beat1 = {$urandom(), $urandom()};
      send_report(beat0, beat1);
    end
    end_input(4'd0);
    end_input(4'd2);
    end_input(4'd3);
    pulse_clamps(1'b1, 1'b0);
    check_all_registers();
    pulse_clamps(1'b0, 1'b1);
    expect_access(1'b0, ADDR_STATUS);

    // W1C, one flag at a time
    expect_access(1'b1, ADDR_STATUS, 32'h0000_00F1);
    expect_access(1'b0, ADDR_STATUS);
    expect_access(1'b1, ADDR_STATUS, 32'h0000_0002);
    expect_access(1'b0, ADDR_STATUS);
    expect_access(1'b1, ADDR_STATUS, 32'h0000_0004);
    expect_access(1'b0, ADDR_STATUS);
    expect_access(1'b1, ADDR_STATUS, 32'h0000_0008);
    expect_access(1'b0, ADDR_STATUS);
    check_all_registers();
  endtask

  // A flag set by the engine in the very cycle that a write clears it stays set.
  task automatic test_set_wins();
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    pulse_clamps(1'b1, 1'b1);
    end_input(4'd1);
    expect_access(1'b0, ADDR_STATUS);
    fork
      access(1'b1, ADDR_STATUS, 32'h0000_000E, rdata, error, aborted);
      begin
        before_execute_edge();
        factor_clamp     = 1'b1;
        hypothesis_clamp = 1'b1;
        input_done       = 1'b1;
        input_error_code = 4'd3;
        engine_cycle();
        factor_clamp     = 1'b0;
        hypothesis_clamp = 1'b0;
        input_done       = 1'b0;
      end
    join
    check(error === 1'b0, "W1C write refused");
    expect_flags  = 3'b111;
    expect_code   = 4'd3;
    expect_errors++;
    expect_access(1'b0, ADDR_STATUS);
    expect_access(1'b0, ADDR_ERROR_COUNT);

    // Only the flags set in that cycle survive the clear.
    fork
      access(1'b1, ADDR_STATUS, 32'h0000_000E, rdata, error, aborted);
      begin
        before_execute_edge();
        hypothesis_clamp = 1'b1;
        engine_cycle();
        hypothesis_clamp = 1'b0;
      end
    join
    expect_flags = 3'b010;
    expect_code  = 4'd0;
    expect_access(1'b0, ADDR_STATUS);

    // A read in the cycle of an update returns the value before it.
    fork
      access(1'b0, ADDR_REPORT_COUNT, 32'd0, rdata, error, aborted);
      begin
        before_execute_edge();
        report_sent  = 1'b1;
        report_beat0 = 64'h0123_4567_89AB_CDEF;
        report_beat1 = 64'hFEDC_BA98_7654_3210;
        engine_cycle();
        report_sent  = 1'b0;
      end
    join
    check(error === 1'b0 && rdata === expect_reports, $sformatf("REPORT_COUNT read in the update cycle gave %0d, expected %0d",
          rdata, expect_reports));
    expect_reports++;
    expect_beat0 = 64'h0123_4567_89AB_CDEF;
    expect_beat1 = 64'hFEDC_BA98_7654_3210;
    check_all_registers();
  endtask

  // Reports sent while REPORT_COUNT is read: each read lies between the counts before and after it.
  task automatic test_busy_traffic();
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    int          count_before;
    bit          traffic;
    traffic = 1'b1;
    fork
      begin
        for (int i = 0; i < 20; i++) begin
          count_before = expect_reports;
          access(1'b0, ADDR_REPORT_COUNT, 32'd0, rdata, error, aborted);
          check(error === 1'b0 && rdata >= count_before && rdata <= expect_reports,
                $sformatf("REPORT_COUNT %0d outside %0d..%0d", rdata, count_before, expect_reports));
        end
        traffic = 1'b0;
      end
      begin
        while (traffic) begin
          repeat ($urandom_range(0, 12)) engine_cycle();
          send_report({$urandom(), $urandom()}, {$urandom(), $urandom()});
        end
      end
    join
    check_all_registers();
  endtask

  // A long core reset: every access ends with cfg_error at once, and the file returns to reset values.
  task automatic test_core_reset_held();
    expect_access(1'b1, ADDR_SCRATCH, 32'hCAFE_F00D);
    core_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    for (int i = 0; i < 4; i++) begin
      expect_error_access(1'b1, ADDR_SCRATCH, 32'h1111_1111);
      expect_error_access(1'b0, ADDR_ID, 32'd0);
    end
    core_rst_n = 1'b1;
    model_reset();
    wait_core_running();
    wait_cfg_running();
    check_all_registers();
  endtask

  task automatic expect_error_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    access(write, addr, wdata, rdata, error, aborted);
    check(error === 1'b1 && rdata === 32'd0, $sformatf("access during core reset: error %b data %h", error, rdata));
    check(ack_cycles <= 3, $sformatf("access during core reset waited %0d cycles", ack_cycles));
  endtask

  // Core reset pulses shorter than one cfg_clk period, swept across an access.
  task automatic test_core_reset_sweep();
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    logic [31:0] value;
    logic        write;
    time         reset_time;
    int          errors_seen;
    errors_seen = 0;
    for (int step = 0; step < 64; step++) begin
      write = step[0];
      value = $urandom();
      expect_access(1'b1, ADDR_SCRATCH, write ? 32'h0BAD_0BAD : value);
      fork
        access(write, ADDR_SCRATCH, value, rdata, error, aborted, 1'b1, 17000);
        begin
          #(1000 + step * 761);
          reset_time = $time;
          pulse_core_reset(2000 + (step % 3) * 700);
        end
      join
      #10000;
      if (ack_time - CFG_PERIOD > reset_time + LATE_ACK) begin
        check(error === 1'b1, $sformatf("access acknowledged %0d ps after core_rst_n fell without cfg_error",
              ack_time - CFG_PERIOD - reset_time));
      end
      if (error) begin
        errors_seen++;
        check(rdata === 32'd0, "refused access returned data");
      end else if (!write) begin
        check(rdata === expect_scratch, $sformatf("read around a core reset gave %h, expected %h", rdata, expect_scratch));
      end
      model_reset();
      wait_core_running();
      wait_cfg_running();
      expect_access(1'b0, ADDR_SCRATCH);
      expect_access(1'b0, ADDR_REPORT_COUNT);
    end
    check(errors_seen > 0, "no access of the sweep ended with cfg_error");
  endtask

  // An access in the first cycle after the core reset ends ends with an error and no effect, or normally.
  task automatic test_after_core_reset();
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    logic [31:0] value;
    for (int i = 0; i < 6; i++) begin
      value = $urandom();
      pulse_core_reset(2000 + i * 1300);
      @(negedge core_reset);
      model_reset();
      access(1'b1, ADDR_SCRATCH, value, rdata, error, aborted, 1'b1, 100);
      if (!error) begin
        model_write(ADDR_SCRATCH, value);
      end
      wait_cfg_running();
      expect_access(1'b0, ADDR_SCRATCH);
      expect_access(1'b0, ADDR_CONTROL);
    end
  endtask

  // cfg resets across a write: the write is performed or not, and the core keeps its state.
  task automatic test_cfg_reset_sweep();
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          performed;
    int          dropped;
    int          ends_before;
    performed = 0;
    dropped   = 0;
    send_report(64'h1111_2222_3333_4444, 64'h5555_6666_7777_8888);
    for (int step = 0; step < 32; step++) begin
      old_value = $urandom();
      new_value = $urandom();
      expect_access(1'b1, ADDR_SCRATCH, old_value);
      ends_before = cfg_reset_ends;
      fork
        access(1'b1, ADDR_SCRATCH, new_value, rdata, error, aborted, 1'b1, 15000);
        begin
          #(1000 + step * 1571);
          pulse_cfg_reset(8000 + (step % 4) * 3000);
        end
      join
      wait_cfg_reset_end(ends_before);
      if (!aborted) begin
        check(error === 1'b0, "write completed before the cfg reset was refused");
      end
      access(1'b0, ADDR_SCRATCH, 32'd0, rdata, error, aborted, 1'b1, 100);
      check(error === 1'b0 && (rdata === old_value || rdata === new_value),
            $sformatf("SCRATCH %h after a cfg reset, expected %h or %h", rdata, old_value, new_value));
      if (rdata === new_value) begin
        performed++;
      end else begin
        dropped++;
      end
      expect_scratch = rdata;
      check_all_registers();
    end
    check(performed > 0 && dropped > 0, $sformatf("cfg reset sweep hit only one outcome (%0d performed, %0d dropped)",
          performed, dropped));
  endtask

  // A requester that holds cfg_req through a cfg reset gets its access after the reset.
  task automatic test_cfg_reset_held_request();
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    fork
      access(1'b1, ADDR_SCRATCH, 32'h7777_0000, rdata, error, aborted, 1'b0);
      begin
        #3000;
        pulse_cfg_reset(12000);
      end
    join
    check(error === 1'b0 && !aborted, "held request not served after the cfg reset");
    model_write(ADDR_SCRATCH, 32'h7777_0000);
    check_all_registers();
  endtask

  // Reads during a cfg reset sweep must never return another register's or a stale value.
  task automatic test_cfg_reset_reads();
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    int ends_before;
    for (int step = 0; step < 12; step++) begin
      ends_before = cfg_reset_ends;
      fork
        access(1'b0, ADDR_ID, 32'd0, rdata, error, aborted);
        begin
          #(2000 + step * 2113);
          pulse_cfg_reset(8000);
        end
      join
      if (!aborted) begin
        check(error === 1'b0 && rdata === ID_VALUE, "ID read around a cfg reset is wrong");
      end
      wait_cfg_reset_end(ends_before);
      expect_access(1'b0, ADDR_CONFIG, 32'd0);
    end
  endtask

  // A stale acknowledge after a cfg reset must not complete the first new access.
  task automatic test_stale_acknowledge();
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    int          ends_before;
    time         release_time;
    expect_access(1'b1, ADDR_SCRATCH, 32'h0005_CA7C);
    expect_access(1'b0, ADDR_ID);
    ends_before = cfg_reset_ends;
    stale_acknowledge = 1'b1;
    pulse_cfg_reset(8000);
    wait_cfg_reset_end(ends_before);
    fork
      access(1'b0, ADDR_SCRATCH, 32'd0, rdata, error, aborted, 1'b1, 100);
      begin
        #40000;
        stale_acknowledge = 1'b0;
        release_time = $time;
      end
    join
    check(error === 1'b0 && rdata === expect_scratch, $sformatf("first read after a stale acknowledge gave %h", rdata));
    check(ack_time > release_time, "access completed before the stale acknowledge fell");
  endtask

  // A stale request level after a core reset must not repeat the last access.
  task automatic test_stale_request();
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    expect_access(1'b1, ADDR_SCRATCH, 32'h0000_F1F0);
    stale_request = 1'b1;
    pulse_core_reset(3000);
    #10000;
    model_reset();
    while (core_reset !== 1'b0) begin
      @(posedge core_clk);
    end
    #20000;
    stale_request = 1'b0;
    wait_core_running();
    wait_cfg_running();
    check(acknowledge_level === 1'b0, "core acknowledged a request held over its reset");
    check_all_registers();
  endtask

  // ACK LATENCY
  task automatic report_latency();
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    int          shortest;
    int          longest;
    shortest = 1000;
    longest  = 0;
    for (int i = 0; i < 16; i++) begin
      access(1'b0, ADDR_ID, 32'd0, rdata, error, aborted);
      shortest = ack_cycles < shortest ? ack_cycles : shortest;
      longest  = ack_cycles > longest ? ack_cycles : longest;
      #($urandom_range(0, 4000));
    end
    $display("cfg_ack seen %0d to %0d cfg_clk edges after cfg_req rose", shortest, longest);
    check(shortest >= 9 && longest <= 10, "cfg_ack latency outside 7 to 8 edges after the sampling edge");
  endtask

  initial begin
    model_reset();
    #($urandom_range(20000, 30000));
    core_rst_n = 1'b1;
    #($urandom_range(0, 8000));
    cfg_rst_n = 1'b1;
    wait_core_running();
    wait_cfg_running();

    $display("test_reset_values");
    test_reset_values();
    $display("report_latency");
    report_latency();
    $display("test_read_write");
    test_read_write();
    $display("test_refused");
    test_refused();
    $display("test_engine_events");
    test_engine_events();
    $display("test_set_wins");
    test_set_wins();
    $display("test_busy_traffic");
    test_busy_traffic();
    $display("test_core_reset_held");
    test_core_reset_held();
    $display("test_core_reset_sweep");
    test_core_reset_sweep();
    $display("test_after_core_reset");
    test_after_core_reset();
    $display("test_cfg_reset_sweep");
    test_cfg_reset_sweep();
    $display("test_cfg_reset_held_request");
    test_cfg_reset_held_request();
    $display("test_cfg_reset_reads");
    test_cfg_reset_reads();
    $display("test_stale_acknowledge");
    test_stale_acknowledge();
    $display("test_stale_request");
    test_stale_request();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
