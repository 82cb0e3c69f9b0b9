// ============================================================================
// dbu_fabric_reset_tb.sv : core reset swept across AHB-Lite slave edges
// ============================================================================

`timescale 1ps/1ps

// ============================================================================
// Flip-flops of the generic netlist
// ============================================================================

// The D pin sees its net through a transport delay of its own, one for each
// seed, so that a change close to an edge reaches some flip-flops in time
// and others too late, as the spread of real paths does.
module dbu_fabric_flop #(
  parameter int                 SEEDS  = 1,
  parameter logic [8*SEEDS-1:0] DELAYS = '0
) (
  input  logic C,
  input  logic D,
  output logic Q
);

  logic late_d;

  always @(D) begin
    if (dbu_fabric_reset_tb.delay_seed >= SEEDS) begin
      $fatal(1, "%m: no delay for seed %0d", dbu_fabric_reset_tb.delay_seed + 1);
    end
    late_d <= #(DELAYS[8*dbu_fabric_reset_tb.delay_seed +: 8]) D;
  end

  always @(posedge C) begin
    Q <= late_d;
  end

endmodule

// synchronizer stage, cleared at once
module dbu_fabric_clear_flop (
  input  logic C,
  input  logic D,
  input  logic R,
  output logic Q
);

  always @(posedge C or negedge R) begin
    if (!R) Q <= 1'b0;
    else    Q <= D;
  end

endmodule

// ============================================================================
// Bench
// ============================================================================

module dbu_fabric_reset_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // times in ps
  localparam int HCLK_PERIOD   = 2500;
  localparam int CLK_HALF      = 444;
  localparam int CLK_PHASE     = 137;
  localparam int DRIVE_DELAY   = 400;
  localparam int STEP_DELAY    = 1000;
  localparam int RESET_LOW     = 4 * HCLK_PERIOD + 310;

  // Offsets count before the edge, so a negative one falls after it. The
  // range covers the flip-flops' delays of 0 to 40 ps with a margin.
  localparam int EARLY         = 50;
  localparam int LATE          = 10;
  localparam int OFFSET_STEP   = 1;
  localparam int JUST_AHEAD    = 100;

  // edges counted from the acceptance of the core-side read
  localparam int FIRST_EDGE    = -1;
  localparam int LAST_EDGE     = 3;
  localparam int EDGES         = LAST_EDGE - FIRST_EDGE + 1;

  // cycles and counts
  localparam int INIT_EDGES    = 24;
  localparam int STUCK_CYCLES  = 4;
  localparam int WAIT_CYCLES   = 24;
  localparam int READY_POLLS   = 40;
  localparam int REPORTED      = 10;
  localparam int SLOTS         = 64;

  // registers
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_RECORD    = 12'h018;
  localparam logic [11:0] ADDR_CORRECTED = 12'h01C;
  localparam logic [11:0] ADDR_COUNT0    = 12'h020;
  localparam logic [31:0] ID_VALUE       = 32'h4442_5502;

  // failure kinds
  localparam int FAIL_STUCK      = 0;
  localparam int FAIL_ONE_CYCLE  = 1;
  localparam int FAIL_UNFINISHED = 2;
  localparam int FAIL_IDLE       = 3;
  localparam int FAIL_UNKNOWN    = 4;
  localparam int FAIL_STALE      = 5;
  localparam int FAIL_EARLY_OKAY = 6;
  localparam int FAIL_LATE_ERROR = 7;
  localparam int FAIL_FABRIC     = 8;
  localparam int FAIL_CTRL       = 9;
  localparam int FAIL_NOT_READY  = 10;
  localparam int FAIL_AFTER      = 11;
  localparam int FAIL_BENCH      = 12;
  localparam int KINDS           = 13;

  function automatic string kind_name(input int kind);
    case (kind)
      FAIL_STUCK:      return "HREADYOUT stuck low";
      FAIL_ONE_CYCLE:  return "one-cycle ERROR";
      FAIL_UNFINISHED: return "ERROR first cycle without its second";
      FAIL_IDLE:       return "HREADYOUT low with no transfer in data phase";
      FAIL_UNKNOWN:    return "HREADYOUT or HRESP unknown";
      FAIL_STALE:      return "OKAY core-side read with data not from before the reset";
      FAIL_EARLY_OKAY: return "OKAY core-side read that met the reset in its wait state";
      FAIL_LATE_ERROR: return "ERROR core-side read whose wait state ended before the reset";
      FAIL_FABRIC:     return "fabric-side transfer not OKAY";
      FAIL_CTRL:       return "CTRL read does not return the write";
      FAIL_NOT_READY:  return "STATUS.CORE_READY not 1 again";
      FAIL_AFTER:      return "core-side read after the release not OKAY 0";
      FAIL_BENCH:      return "read not accepted at the planned edge";
      default:         return "unknown failure";
    endcase
  endfunction

  function automatic string edge_name(input int edge_number);
    case (edge_number)
      -1:      return "address held";
      0:       return "acceptance";
      1:       return "end of wait";
      2:       return "response 1";
      3:       return "response 2";
      default: return "edge";
    endcase
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic hclk    = 1'b0;
  logic clk     = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n   = 1'b0;

  // delay column of the netlist's flip-flops, read by each of them
  int   delay_seed = 0;

  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  initial begin
    #CLK_PHASE;
    forever #CLK_HALF clk = ~clk;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // The core's own reset path: a synchronizer that clears at once, then one
  // register. core_init and the snapshot copies clear at the second clk edge
  // after rst_n falls, and core_init rises INIT_EDGES edges after release.
  logic             core_meta_q;
  logic             core_sync_q;
  logic             core_alive_q;
  logic             core_init;
  int               init_count;

  logic [7:0][31:0] copy_count;
  logic             copy_record_valid;
  logic [2:0]       copy_record_bank;
  logic [7:0]       copy_record_set;
  logic             copy_corrected_valid;
  logic [2:0]       copy_corrected_bank;
  logic [7:0]       copy_corrected_set;

  logic [7:0][31:0] next_count;
  logic [2:0]       next_record_bank;
  logic [7:0]       next_record_set;
  logic [2:0]       next_corrected_bank;
  logic [7:0]       next_corrected_set;
  int               snapshot_number = 0;
  int               copied_number   = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_meta_q <= 1'b0;
      core_sync_q <= 1'b0;
    end else begin
      core_meta_q <= 1'b1;
      core_sync_q <= core_meta_q;
    end
  end

  always @(posedge clk) begin
    core_alive_q <= core_sync_q;
  end

  always @(posedge clk) begin
    if (!core_alive_q) begin
      init_count           <= 0;
      core_init            <= 1'b0;
      copy_count           <= '0;
      copy_record_valid    <= 1'b0;
      copy_record_bank     <= '0;
      copy_record_set      <= '0;
      copy_corrected_valid <= 1'b0;
      copy_corrected_bank  <= '0;
      copy_corrected_set   <= '0;
    end else begin
      if (init_count < INIT_EDGES) init_count <= init_count + 1;
      core_init <= init_count == INIT_EDGES;
      if (copied_number != snapshot_number) begin
        copied_number        <= snapshot_number;
        copy_count           <= next_count;
        copy_record_valid    <= 1'b1;
        copy_record_bank     <= next_record_bank;
        copy_record_set      <= next_record_set;
        copy_corrected_valid <= 1'b1;
        copy_corrected_bank  <= next_corrected_bank;
        copy_corrected_set   <= next_corrected_set;
      end
    end
  end

  // ==========================================================================
  // Slave under test
  // ==========================================================================

  logic        ahb_sel   = 1'b0;
  logic [11:0] ahb_addr  = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size  = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;

  dbu_ahb_regs dut (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .ahb_sel              (ahb_sel),
    .ahb_addr             (ahb_addr),
    .ahb_trans            (ahb_trans),
    .ahb_write            (ahb_write),
    .ahb_size             (ahb_size),
    .ahb_wdata            (ahb_wdata),
    .ahb_ready            (ahb_readyout),
    .ahb_readyout         (ahb_readyout),
    .ahb_rdata            (ahb_rdata),
    .ahb_resp             (ahb_resp),
    .ahb_irq              (),
    .core_init            (core_init),
    .spill_en             (),
    .inj_req              (),
    .inj_setting          (),
    .inj_ack              (1'b0),
    .snap_req             (),
    .snap_ack             (1'b0),
    .snap_count           (copy_count),
    .snap_record_valid    (copy_record_valid),
    .snap_record_bank     (copy_record_bank),
    .snap_record_set      (copy_record_set),
    .snap_corrected_valid (copy_corrected_valid),
    .snap_corrected_bank  (copy_corrected_bank),
    .snap_corrected_set   (copy_corrected_set),
    .ecc_pending          (1'b0),
    .irq_ack              ()
  );

  // ==========================================================================
  // Failure record of a trial
  // ==========================================================================

  logic [KINDS-1:0] trial_kinds;
  string            trial_details [KINDS];
  int               cycle = 0;

  task automatic fail(input int kind, input string detail);
    if (!trial_kinds[kind]) begin
      trial_details[kind] = $sformatf("%s (%s, cycle %0d)", kind_name(kind), detail, cycle);
    end
    trial_kinds[kind] = 1'b1;
  endtask

  // ==========================================================================
  // Master and protocol monitor
  // ==========================================================================

  logic [11:0] slot_addr     [SLOTS];
  logic        slot_write    [SLOTS];
  logic [31:0] slot_wdata    [SLOTS];
  logic        slot_done     [SLOTS];
  logic        slot_resp     [SLOTS];
  logic [31:0] slot_rdata    [SLOTS];
  int          slot_accepted [SLOTS];
  int          slots_pushed  = 0;
  int          slots_issued  = 0;
  int          address_slot  = -1;
  int          data_slot     = -1;

  logic        checking      = 1'b0;
  int          low_cycles;
  logic        error_first;

  // The monitor judges the cycle that the edge ends, before the master
  // moves its transfers on.
  always @(posedge hclk) begin
    cycle++;

    if (checking) begin
      if ((^{ahb_readyout, ahb_resp}) === 1'bx) begin
        fail(FAIL_UNKNOWN, $sformatf("HREADYOUT %b HRESP %b", ahb_readyout, ahb_resp));
      end
      low_cycles = ahb_readyout === 1'b1 ? 0 : low_cycles + 1;
      if (low_cycles == STUCK_CYCLES + 1) begin
        fail(FAIL_STUCK, $sformatf("low for %0d cycles", low_cycles));
      end
      if (ahb_resp === 1'b1 && ahb_readyout === 1'b0) begin
        if (error_first) fail(FAIL_UNFINISHED, "HREADYOUT low twice with HRESP high");
        error_first = 1'b1;
      end else if (ahb_resp === 1'b1) begin
        if (!error_first) fail(FAIL_ONE_CYCLE, "HRESP high with HREADYOUT high");
        error_first = 1'b0;
      end else begin
        if (error_first) fail(FAIL_UNFINISHED, "HRESP low in the second cycle");
        error_first = 1'b0;
      end
      if (data_slot < 0 && ahb_readyout !== 1'b1) begin
        fail(FAIL_IDLE, "slave idle");
      end
    end

    if (!hresetn) begin
      address_slot = -1;
      data_slot    = -1;
      slots_issued = slots_pushed;
    end else if (ahb_readyout === 1'b1) begin
      if (data_slot >= 0) begin
        slot_done[data_slot]  = 1'b1;
        slot_resp[data_slot]  = ahb_resp;
        slot_rdata[data_slot] = ahb_rdata;
      end
      data_slot = address_slot;
      if (address_slot >= 0) slot_accepted[address_slot] = cycle;
      if (slots_issued < slots_pushed) begin
        address_slot = slots_issued;
        slots_issued++;
      end else begin
        address_slot = -1;
      end
    end

    #DRIVE_DELAY;
    ahb_sel   = address_slot >= 0;
    ahb_trans = address_slot >= 0 ? 2'b10 : 2'b00;
    ahb_addr  = address_slot >= 0 ? slot_addr[address_slot] : '0;
    ahb_write = address_slot >= 0 ? slot_write[address_slot] : 1'b0;
    ahb_wdata = data_slot >= 0 && slot_write[data_slot] ? slot_wdata[data_slot] : '0;
  end

  // Called between edges only, so the master sees a whole transfer.
  task automatic push(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                      output int slot);
    slot                = slots_pushed;
    slot_addr[slot]     = addr;
    slot_write[slot]    = write;
    slot_wdata[slot]    = wdata;
    slot_done[slot]     = 1'b0;
    slot_resp[slot]     = 1'b0;
    slot_rdata[slot]    = '0;
    slot_accepted[slot] = -1;
    slots_pushed++;
  endtask

  task automatic wait_done(input int slot, output logic done);
    int waited = 0;
    while (!slot_done[slot] && waited < WAIT_CYCLES) begin
      @(posedge hclk);
      #STEP_DELAY;
      waited++;
    end
    done = slot_done[slot];
  endtask

  task automatic expect_fabric(input int slot, input string name, input logic check_data,
                               input logic [31:0] value);
    if (slot_resp[slot] !== 1'b0) begin
      fail(FAIL_FABRIC, $sformatf("%s ended ERROR", name));
    end else if (check_data && slot_rdata[slot] !== value) begin
      fail(name == "ID read" ? FAIL_FABRIC : FAIL_CTRL,
           $sformatf("%s gave 0x%08h, expected 0x%08h", name, slot_rdata[slot], value));
    end
  endtask

  // ==========================================================================
  // One trial
  // ==========================================================================

  int               trials         = 0;
  int               failed_trials  = 0;
  int               kind_trials    [KINDS];
  int               edge_trials    [EDGES];
  int               edge_errors    [EDGES];
  int               edge_okays     [EDGES];
  int               edge_failed    [EDGES];
  int               edge_kinds     [EDGES][KINDS];
  int               reported       = 0;
  logic [KINDS-1:0] reported_kinds = '0;

  function automatic logic [11:0] core_address(input int word);
    if (word < 8) return ADDR_COUNT0 + 12'(4 * word);
    return word == 8 ? ADDR_RECORD : ADDR_CORRECTED;
  endfunction

  function automatic logic [31:0] core_value(input int word);
    if (word < 8) return next_count[word];
    if (word == 8) return {1'b1, 20'b0, next_record_bank, next_record_set};
    return {1'b1, 20'b0, next_corrected_bank, next_corrected_set};
  endfunction

  task automatic run_trial(input int seed, input int edge_number, input int offset);
    int          word;
    int          id_read;
    int          core_read;
    int          ctrl_write;
    int          ctrl_read;
    int          status_read;
    int          base_cycle;
    longint      base_time;
    longint      fall_time;
    longint      wait_end_time;
    logic        done;
    logic        ready;
    logic [31:0] expected;
    int          edge_index;

    word       = trials % 10;
    edge_index = edge_number - FIRST_EDGE;

    // fabric reset and a fresh list, with the delays of this seed
    @(posedge hclk);
    #STEP_DELAY;
    delay_seed = seed;
    hresetn    = 1'b0;
    checking   = 1'b0;
    repeat (2) @(posedge hclk);
    #DRIVE_DELAY;
    slots_pushed = 0;
    slots_issued = 0;
    hresetn      = 1'b1;
    trial_kinds  = '0;
    low_cycles   = 0;
    error_first  = 1'b0;
    checking     = 1'b1;

    // snapshot copies from before the reset
    for (int counter = 0; counter < 8; counter++) begin
      next_count[counter] = {8'hC5, 16'(trials), 8'(counter + 1)};
    end
    next_record_bank    = 3'(trials);
    next_record_set     = 8'(trials) ^ 8'h5A;
    next_corrected_bank = 3'(trials + 3);
    next_corrected_set  = 8'(trials) ^ 8'hA5;
    snapshot_number++;
    repeat (2) @(posedge hclk);
    if (copied_number != snapshot_number || !core_init) begin
      $fatal(1, "bench: core not ready with its copies at the start of trial %0d", trials);
    end

    // ID read, core-side read accepted at base + 4, CTRL write and read
    #STEP_DELAY;
    base_cycle = cycle;
    base_time  = $time - STEP_DELAY;
    expected   = core_value(word);
    push(ADDR_ID, 1'b0, '0, id_read);
    push(core_address(word), 1'b0, '0, core_read);
    push(ADDR_CTRL, 1'b1, 32'h2, ctrl_write);
    push(ADDR_CTRL, 1'b0, '0, ctrl_read);

    // core reset
    fall_time     = base_time + (4 + edge_number) * HCLK_PERIOD - offset;
    wait_end_time = base_time + 5 * HCLK_PERIOD;
    #(fall_time - $time);
    rst_n = 1'b0;
    #RESET_LOW;
    rst_n = 1'b1;

    wait_done(ctrl_read, done);
    if (!done) begin
      if (trial_kinds == '0) fail(FAIL_STUCK, "transfers behind the read not completed");
    end else begin
      expect_fabric(id_read, "ID read", 1'b1, ID_VALUE);
      if (slot_accepted[core_read] != base_cycle + 4) begin
        fail(FAIL_BENCH, $sformatf("accepted at cycle %0d, planned %0d", slot_accepted[core_read],
                                   base_cycle + 4));
      end
      if (slot_resp[core_read]) begin
        edge_errors[edge_index]++;
        if (fall_time > wait_end_time + JUST_AHEAD) begin
          fail(FAIL_LATE_ERROR, $sformatf("read of 0x%03h", core_address(word)));
        end
      end else begin
        edge_okays[edge_index]++;
        if (slot_rdata[core_read] !== expected) begin
          fail(FAIL_STALE, $sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h",
                                     core_address(word), slot_rdata[core_read], expected));
        end else if (fall_time < wait_end_time - JUST_AHEAD) begin
          fail(FAIL_EARLY_OKAY, $sformatf("read of 0x%03h", core_address(word)));
        end
      end
      expect_fabric(ctrl_write, "CTRL write", 1'b0, '0);
      expect_fabric(ctrl_read, "CTRL read", 1'b1, 32'h2);

      // the core ready again
      ready = 1'b0;
      for (int poll = 0; poll < READY_POLLS && done && !ready; poll++) begin
        push(ADDR_STATUS, 1'b0, '0, status_read);
        wait_done(status_read, done);
        if (done) begin
          expect_fabric(status_read, "STATUS read", 1'b0, '0);
          ready = slot_rdata[status_read][0];
        end
      end
      if (!done) begin
        if (trial_kinds == '0) fail(FAIL_STUCK, "STATUS read not completed");
      end else if (!ready) begin
        fail(FAIL_NOT_READY, $sformatf("%0d STATUS reads", READY_POLLS));
      end else begin
        push(ADDR_CTRL, 1'b1, 32'h3, ctrl_write);
        push(ADDR_CTRL, 1'b0, '0, ctrl_read);
        push(core_address(word), 1'b0, '0, core_read);
        wait_done(core_read, done);
        if (!done) begin
          if (trial_kinds == '0) fail(FAIL_STUCK, "transfers after the release not completed");
        end else begin
          expect_fabric(ctrl_write, "CTRL write", 1'b0, '0);
          expect_fabric(ctrl_read, "CTRL read", 1'b1, 32'h3);
          if (slot_resp[core_read] !== 1'b0 || slot_rdata[core_read] !== '0) begin
            fail(FAIL_AFTER, $sformatf("HRESP %b data 0x%08h", slot_resp[core_read],
                                       slot_rdata[core_read]));
          end
        end
      end
    end

    // a few idle cycles under the monitor
    repeat (3) @(posedge hclk);
    #STEP_DELAY;
    checking = 1'b0;

    trials++;
    edge_trials[edge_index]++;
    if (trial_kinds != '0) begin
      failed_trials++;
      edge_failed[edge_index]++;
      for (int kind = 0; kind < KINDS; kind++) begin
        if (trial_kinds[kind]) begin
          kind_trials[kind]++;
          edge_kinds[edge_index][kind]++;
        end
      end
    end

    // the first trial that shows each kind
    for (int kind = 0; kind < KINDS; kind++) begin
      if (trial_kinds[kind] && !reported_kinds[kind] && reported < REPORTED) begin
        reported_kinds[kind] = 1'b1;
        reported++;
        $display("FAIL seed %0d, %s edge, rst_n %0d ps %s it: %s", seed + 1, edge_name(edge_number),
                 offset < 0 ? -offset : offset, offset < 0 ? "after" : "before", trial_details[kind]);
      end
    end
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  int seeds;

  initial begin
    if (!$value$plusargs("seeds=%d", seeds) || seeds < 1) begin
      $fatal(1, "bench: +seeds=N, the delay columns of the netlist, is required");
    end
    for (int kind = 0; kind < KINDS; kind++) kind_trials[kind] = 0;
    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      edge_trials[edge_index] = 0;
      edge_errors[edge_index] = 0;
      edge_okays[edge_index]  = 0;
      edge_failed[edge_index] = 0;
      for (int kind = 0; kind < KINDS; kind++) edge_kinds[edge_index][kind] = 0;
    end

    // power-up with both resets, then the core ready
    repeat (4) @(posedge hclk);
    #DRIVE_DELAY;
    hresetn = 1'b1;
    #(HCLK_PERIOD + 300);
    rst_n = 1'b1;
    repeat (8 * INIT_EDGES) @(posedge clk);

    for (int seed = 0; seed < seeds; seed++) begin
      for (int edge_number = FIRST_EDGE; edge_number <= LAST_EDGE; edge_number++) begin
        for (int offset = -LATE; offset <= EARLY; offset += OFFSET_STEP) begin
          run_trial(seed, edge_number, offset);
        end
      end
    end

    $display("");
    $display("edge           trials  ERROR   OKAY  failed");
    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      string name;
      name = edge_name(edge_index + FIRST_EDGE);
      while (name.len() < 13) name = {name, " "};
      $display("%s %7d %6d %6d %7d", name, edge_trials[edge_index], edge_errors[edge_index],
               edge_okays[edge_index], edge_failed[edge_index]);
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind_trials[kind] > 0) begin
        string edges;
        edges = "";
        for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
          if (edge_kinds[edge_index][kind] > 0) begin
            edges = {edges, edges.len() > 0 ? ", " : " (",
                     $sformatf("%s %0d", edge_name(edge_index + FIRST_EDGE), edge_kinds[edge_index][kind])};
          end
        end
        $display("kind: %s in %0d trials%s)", kind_name(kind), kind_trials[kind], edges);
      end
    end
    $display("");

    if (failed_trials == 0) begin
      $display("FABRIC RESET PASS %0d trials, %0d seeds, offsets %0d to %0d ps", trials, seeds,
               -LATE, EARLY);
      $finish;
    end
    $display("FABRIC RESET FAIL %0d of %0d trials", failed_trials, trials);
    $fatal(1, "fabric reset bench failed");
  end

endmodule
