`timescale 1ns/1ps

module dsc_tb;

  // CLOCKS AND RESETS
  real clk_period = 1.0;
  real ring_period = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // PORTS
  logic         ring_clk_out;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         fill_in_valid;
  logic [19:0]  fill_in_tag;
  logic [2:0]   fill_in_beat;
  logic [127:0] fill_in_data;
  logic         fill_out_valid;
  logic [19:0]  fill_out_tag;
  logic [2:0]   fill_out_beat;
  logic [127:0] fill_out_data;
  logic         req_valid;
  logic         req_ready;
  logic [23:0]  req_addr;
  logic         vox_valid;
  logic         vox_ready;
  logic [63:0]  vox_data;
  logic         scan_en = 1'b0;
  logic         scan_en_ring = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  dsc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .ring_clk_in    (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_clk_out   (ring_clk_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .fill_in_valid  (fill_in_valid),
    .fill_in_tag    (fill_in_tag),
    .fill_in_beat   (fill_in_beat),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_tag   (fill_out_tag),
    .fill_out_beat  (fill_out_beat),
    .fill_out_data  (fill_out_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .vox_valid      (vox_valid),
    .vox_ready      (vox_ready),
    .vox_data       (vox_data),
    .scan_en        (scan_en),
    .scan_en_ring   (scan_en_ring),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // A fall of rst_n within a tenth of a period before a rising edge may take one more cycle to act.
  realtime core_reset_fall = 0.0;
  bit      core_reset_late = 1'b0;
  int      core_reset_edges = 0;          // rising edges of clk with rst_n low

  dsc_tb_memory memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_late    (core_reset_late),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .fill_in_valid (fill_in_valid),
    .fill_in_tag   (fill_in_tag),
    .fill_in_beat  (fill_in_beat),
    .fill_in_data  (fill_in_data)
  );

  dsc_tb_voxels voxels (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_late (core_reset_late),
    .vox_valid  (vox_valid),
    .vox_ready  (vox_ready),
    .vox_data   (vox_data)
  );

  dsc_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_clk_out   (ring_clk_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // REGISTER ADDRESSES
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] BRICKS = 8'h02;
  localparam logic [7:0] GRID = 8'h03;
  localparam logic [7:0] SLOT = 8'h0B;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_IN_RESET = 1;
  localparam int STATUS_DROPPED = 2;
  localparam int STATUS_IN_FLIGHT = 3;

  string test;
  int seed;
  longint cycle;
  longint watchdog_cycles;
  int range_lanes;

  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (failed) begin
      return;
    end
    failed = 1;
    $display("BENCH FAIL: %s: %s (cycle %0d, %0.1f ns)", test, reason, cycle, $realtime);
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    end
  end

  // PASS-THROUGH CHECK
  logic [2:0]   pass_valid = '0;
  logic [150:0] pass_beat[3];
  longint       pass_beats;

  always @(posedge clk) begin
    if (cycle > 4) begin
      if (fill_out_valid !== pass_valid[2]) begin
        fail($sformatf("fill_out_valid is %b, fill_in_valid three cycles earlier was %b", fill_out_valid,
                       pass_valid[2]));
      end
      if (pass_valid[2] && {fill_out_tag, fill_out_beat, fill_out_data} !== pass_beat[2]) begin
        fail($sformatf("fill_out beat %h/%0d is not the fill_in beat %h/%0d of three cycles earlier", fill_out_tag,
                       fill_out_beat, pass_beat[2][150:131], pass_beat[2][130:128]));
      end
      pass_beats <= pass_beats + longint'(pass_valid[2]);
    end
    pass_valid <= {pass_valid[1:0], fill_in_valid};
    pass_beat[2] <= pass_beat[1];
    pass_beat[1] <= pass_beat[0];
    pass_beat[0] <= {fill_in_tag, fill_in_beat, fill_in_data};
  end

  // CORE RESET WINDOW
  // Both valids are gated by the same synchronized reset, so two that were waiting must fall at the same edge.
  logic req_waiting = 1'b0;
  logic vox_waiting = 1'b0;
  int   joint_drops = 0;

  always @(negedge rst_n) begin
    core_reset_fall = $realtime;
  end

  always @(posedge clk) begin
    if (!rst_n && core_reset_edges == 0) begin
      core_reset_late = $realtime - core_reset_fall < 0.1 * clk_period;
    end
    if (!rst_n && req_waiting && vox_waiting && (req_valid !== 1'b1 || vox_valid !== 1'b1)) begin
      if (req_valid !== vox_valid) begin
        fail($sformatf("req_valid %b and vox_valid %b fall at different edges of the core reset", req_valid,
                       vox_valid));
      end
      joint_drops++;
    end
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    req_waiting <= req_valid === 1'b1 && !req_ready;
    vox_waiting <= vox_valid === 1'b1 && !vox_ready;
  end

  // CASES
  logic [63:0] case_registers[0:15];
  logic [63:0] case_table[0:127];
  logic [63:0] case_beats[$];
  logic [18:0] case_blocks[$];
  logic [31:0] case_summary[0:7];
  logic [31:0] case_figures[0:7];
  logic [63:0] case_copies[0:31];
  logic [63:0] beat_buffer[0:8191];
  logic [19:0] block_buffer[0:4095];
  int          case_bricks;
  int          case_requests;               // after an invalidating start
  int          case_requests_again;         // on a same-slot re-render

  task automatic load_case(input string name);
    string folder;
    int beats;
    folder = {"tests/cases/", name, "/"};
    case_summary = '{default: '0};
    case_figures = '{default: '0};
    case_registers = '{default: '0};
    $readmemh({folder, "summary.hex"}, case_summary);
    $readmemh({folder, "figures.hex"}, case_figures);
    $readmemh({folder, "registers.hex"}, case_registers);
    $readmemh({folder, "table.hex"}, case_table);
    $readmemh({folder, "beats.hex"}, beat_buffer);
    $readmemh({folder, "blocks.hex"}, block_buffer);
    $readmemh({folder, "copies.hex"}, case_copies);
    beats = int'(case_summary[0]);
    if (beats == 0 || beats > 8192 || case_figures[0][4:0] != case_registers[SLOT][4:0]) begin
      fail($sformatf("case %s reads as %0d beats for slot %0d", name, beats, case_figures[0]));
    end
    case_beats.delete();
    for (int i = 0; i < beats; i++) begin
      case_beats.push_back(beat_buffer[i]);
    end
    case_blocks.delete();
    for (int i = 0; i < int'(case_summary[2]) && i < 4096; i++) begin
      case_blocks.push_back(block_buffer[i][18:0]);
    end
    case_bricks = int'(case_summary[1]);
    case_requests = int'(case_figures[1]);
    case_requests_again = int'(case_figures[2]);
  endtask

  // This copy renders the bricks of one of the four copies on the ring.
  task automatic use_copy(input int copy);
    int first;
    int beats;
    first = int'(case_copies[8 * copy + 1]);
    beats = int'(case_copies[8 * copy + 2]);
    case_registers[BRICKS] = case_copies[8 * copy];
    case_beats = case_beats[first:first + beats - 1];
    case_bricks = int'(case_copies[8 * copy + 3]);
    case_requests = int'(case_copies[8 * copy + 7]);
    case_requests_again = -1;
  endtask

  // RING ACCESS
  logic [63:0] shadow[0:15];              // expected register values

  task automatic read_register(input logic [7:0] address, output logic [63:0] value);
    ring.read(address, value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [63:0] value);
    ring.write(address, value);
    if (address >= BRICKS && address <= SLOT) begin
      shadow[address] = value;
    end
  endtask

  function automatic logic [63:0] register_mask(input logic [7:0] address);
    case (address)
      BRICKS: return 64'h0003_ffff_0003_ffff;
      GRID: return 64'h00ff_ff0f_ff3f_3f3f;
      8'h04, 8'h05, 8'h06: return 64'h0000_0000_00ff_ffff;
      8'h07: return 64'h0000_ffff_ffff_ffff;
      8'h08, 8'h09, 8'h0A: return 64'h001f_ffff_0003_ffff;
      SLOT: return 64'h0000_0000_0000_001f;
      default: return 64'h0;
    endcase
  endfunction

  task automatic check_registers(input string when);
    logic [63:0] value;
    read_register(ID, value);
    if (value[63:16] !== 48'h0044_5343_0000 || value[7:0] !== 8'h01) begin
      fail($sformatf("%s: ID reads %h", when, value));
    end
    if (value[15:8] != 8'd4 && value[15:8] != 8'd8 && value[15:8] != 8'd16) begin
      fail($sformatf("%s: ID gives %0d range lanes", when, value[15:8]));
    end
    range_lanes = int'(value[15:8]);
    for (int address = BRICKS; address <= SLOT; address++) begin
      read_register(8'(address), value);
      if (value !== (shadow[address] & register_mask(8'(address)))) begin
        fail($sformatf("%s: register %h reads %h, expected %h", when, address, value,
                       shadow[address] & register_mask(8'(address))));
      end
    end
    read_register(8'h0C + 8'($urandom_range(0, 243)), value);
    if (value !== '0) begin
      fail($sformatf("%s: an address with no register reads %h", when, value));
    end
  endtask

  task automatic read_status(output logic [63:0] value);
    read_register(STATUS, value);
    if (value[63:4] !== '0 || $isunknown(value)) begin
      fail($sformatf("STATUS reads %h", value));
    end
  endtask

  task automatic clear_dropped();
    logic [63:0] value;
    ring.write(STATUS, 64'h4);
    read_status(value);
    if (value[STATUS_DROPPED]) begin
      fail("a STATUS write with bit 2 set did not clear the dropped bit");
    end
  endtask

  task automatic expect_no_drop(input string when);
    logic [63:0] value;
    read_status(value);
    if (value[STATUS_DROPPED]) begin
      fail($sformatf("%s: STATUS shows a dropped command", when));
    end
  endtask

  task automatic configure();
    for (int address = BRICKS; address <= SLOT; address++) begin
      write_register(8'(address), case_registers[address]);
    end
  endtask

  // A table write is a core command, so each frame is spaced to let its handshake finish before the next one.
  task automatic load_table(input bit broadcast = 0, input logic [4:0] hop = 0);
    for (int row = 0; row < 128; row++) begin
      ring.table_write(7'(row), case_table[row], broadcast ? 5'($urandom) : hop, broadcast, 3);
    end
    expect_no_drop("table load");
  endtask

  // VOLUMES
  task automatic wait_clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic point_memory();
    memory.slot = case_registers[SLOT][4:0];
    memory.n_range = int'(case_registers[GRID][35:24]);
    memory.n_az = int'(case_registers[GRID][47:40]);
    memory.n_el = int'(case_registers[GRID][55:48]);
    memory.forget_volume();
  endtask

  // A start for another slot with the same slot bit 0 waits until no beat of the old slot is left on the bus.
  task automatic start_volume(input string label, input bit same_slot);
    int foreign_percent;
    int waited;
    if (case_registers[SLOT][4:0] != memory.slot && case_registers[SLOT][0] == memory.slot[0]) begin
      foreign_percent = memory.foreign_percent;
      memory.foreign_percent = 0;
      waited = 0;
      while (memory.foreign_count() > 0) begin
        wait_clocks(1);
        waited++;
        if (waited > 20000) begin
          fail("foreign deliveries of the old slot do not end");
        end
      end
      wait_clocks(4);
      memory.foreign_percent = foreign_percent;
    end
    point_memory();
    voxels.expect_volume(label, case_beats);
    ring.start(same_slot, 0, 0, 3);
  endtask

  task automatic wait_quiet_memory();
    int waited;
    waited = 0;
    while (memory.outstanding_count() > 0) begin
      wait_clocks(1);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%0d own deliveries still unfinished", memory.outstanding_count()));
      end
    end
  endtask

  task automatic wait_volume();
    logic [63:0] value;
    longint began;
    int limit;
    int polls;
    began = cycle;
    limit = 40000 + 250 * voxels.expected.size();
    while (!voxels.volume_done()) begin
      wait_clocks(16);
      if (cycle - began > limit) begin
        fail($sformatf("%s: %0d of %0d beats after %0d cycles", voxels.volume_name, voxels.received,
                       voxels.expected.size(), limit));
      end
    end
    polls = 0;
    do begin
      read_status(value);
      polls++;
      if (polls > 40) begin
        fail($sformatf("%s: STATUS stays busy (%h) after the last beat", voxels.volume_name, value));
      end
    end while (value[STATUS_BUSY] || value[STATUS_IN_FLIGHT]);
    wait_quiet_memory();
  endtask

  task automatic render(input string label, input bit same_slot);
    int requests;
    int own;
    int foreign;
    int late;
    int duplicate;
    int expected;
    longint began;
    requests = memory.requests;
    own = memory.own_beats;
    foreign = memory.foreign_beats;
    late = memory.late_beats;
    duplicate = memory.duplicate_beats;
    began = cycle;
    expected = same_slot ? case_requests_again : case_requests;
    start_volume(label, same_slot);
    wait_volume();
    requests = memory.requests - requests;
    if (expected >= 0 && requests != expected) begin
      fail($sformatf("%s: %0d requests, the model makes %0d", label, requests, expected));
    end
    $display("%s: %0d beats and %0d requests in %0d cycles, fill beats %0d own, %0d foreign, %0d late, %0d duplicate",
             label, voxels.received, requests, cycle - began, memory.own_beats - own, memory.foreign_beats - foreign,
             memory.late_beats - late, memory.duplicate_beats - duplicate);
  endtask

  function automatic real cycles_per_voxel(input int first_beat, input int last_beat);
    return real'(voxels.beat_cycle[last_beat] - voxels.beat_cycle[first_beat]) / real'(4 * (last_beat - first_beat));
  endfunction

  // RESETS
  task automatic core_reset_assert(input real phase = 0.37);
    @(posedge clk);
    #(clk_period * phase);
    rst_n = 1'b0;
  endtask

  // Transfers at the first two edges after the fall are ordinary ones, so a volume is cut only after this.
  task automatic wait_core_cleared();
    do begin
      @(posedge clk);
      #(clk_period * 0.1);
    end while (!rst_n && core_reset_edges < (core_reset_late ? 4 : 3));
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period * 0.61);
    rst_n = 1'b1;
  endtask

  // Ring resets move in the low half of the ring clock, away from both edges.
  task automatic ring_reset_assert();
    @(negedge ring_clk);
    #(ring_period * 0.2);
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    #(ring_period * 0.2);
    ring_rst_n = 1'b1;
  endtask

  task automatic bring_up();
    logic [63:0] value;
    wait (rst_n && ring_rst_n);
    repeat (6) @(posedge ring_clk);
    for (int address = 0; address < 16; address++) begin
      shadow[address] = '0;
    end
    check_registers("after reset");
    read_status(value);
    if (value[3:0] !== 4'b0000) begin
      fail($sformatf("STATUS after reset reads %h", value));
    end
  endtask

  // TESTS
  task automatic run_workload();
    int first;
    int last;
    real rate;
    load_case("resident");
    bring_up();
    $display("FIGURE range_lanes %0d", range_lanes);
    configure();
    load_table();
    check_registers("after configuration");

    // Each miss is answered alone, with a beat of the far bank pair last, so every unit waits on its last bank write.
    memory.serial = 1;
    memory.shuffle = 1;
    memory.last_pair = 3;
    memory.latency_min = 4;
    memory.latency_max = 12;
    render("resident, cold", 0);

    memory.serial = 0;
    memory.requests_allowed = 0;
    render("resident, again", 1);
    first = 2 * 16;
    last = (case_bricks - 1) * 16;
    rate = cycles_per_voxel(first, last);
    $display("FIGURE resident_cycles_per_voxel %0.3f", rate);
    $display("FIGURE resident_start_ns %0.1f", voxels.beat_time[first]);
    $display("FIGURE resident_end_ns %0.1f", voxels.beat_time[last]);
    $display("resident rate %0.3f cycles a voxel over bricks 2 to %0d, %0.2f lane cycles", rate, case_bricks - 2,
             rate * range_lanes);

    // one voxel every 64/N cycles with every block resident
    if (voxels.beat_cycle[last] - voxels.beat_cycle[first] > longint'(4 * (last - first) * 64 / range_lanes)) begin
      fail($sformatf("resident rate %0.3f cycles a voxel, more than 64/N = %0d", rate, 64 / range_lanes));
    end
  endtask

  task automatic run_cold();
    load_case("cold");
    bring_up();
    configure();
    load_table();
    memory.shuffle = 1;
    memory.interleave = 1;
    memory.latency_min = 10;
    memory.latency_max = 150;
    memory.ready_percent = 70;
    memory.burst = 1;
    voxels.ready_percent = 60;
    voxels.burst = 1;
    render("cold", 0);
    $display("cold: %0d distinct blocks, %0d fetched again after eviction", case_blocks.size(),
             case_requests - case_blocks.size());

    // The same box further out evicts on the other half of the tag entries.
    load_case("cold_far");
    configure();
    memory.ready_percent = 100;
    voxels.ready_percent = 100;
    render("cold_far", 0);
  endtask

  task automatic run_collide();
    logic [18:0] first_requests[$];
    load_case("cold");
    bring_up();
    configure();
    load_table();
    memory.shuffle = 1;
    memory.interleave = 1;
    memory.latency_min = 10;
    memory.latency_max = 90;
    memory.duplicate_percent = 15;
    memory.foreign_percent = 20;
    render("cold with foreign and duplicate beats", 0);

    // Blocks of the first pass come back ahead of their requests in the second.
    foreach (memory.requested[i]) begin
      if (!(memory.requested[i] inside {first_requests})) begin
        first_requests.push_back(memory.requested[i]);
      end
    end
    memory.early = first_requests;
    memory.foreign_percent = 40;
    render("cold with early deliveries", 0);
    run_murphi_cases();
  endtask

  task automatic run_volume_change();
    logic [63:0] value;
    logic [4:0] previous_slot;
    int requests;
    load_case("slot_a");
    bring_up();
    configure();
    load_table();
    memory.shuffle = 1;
    memory.foreign_percent = 10;
    render("slot_a", 0);
    previous_slot = case_registers[SLOT][4:0];

    // Previous-slot beats of every block race ahead of the new slot's own delivery.
    load_case("slot_b");
    configure();
    if (case_registers[SLOT][0] == previous_slot[0]) begin
      fail("slot_a and slot_b share slot bit 0");
    end
    memory.late_slot = previous_slot;
    memory.late_percent = 60;
    memory.late_foreign = 1;
    requests = memory.requests;
    start_volume("slot_b after slot_a", 0);
    while (voxels.received < 20) begin
      wait_clocks(16);
    end
    ring.start(0, 0, 0, 3);
    read_status(value);
    if (!value[STATUS_DROPPED]) begin
      fail("a volume start while the core is busy was not dropped");
    end
    clear_dropped();
    wait_volume();
    if (memory.requests - requests != case_requests) begin
      fail($sformatf("slot_b: %0d requests, the model makes %0d", memory.requests - requests, case_requests));
    end
    $display("slot_b: %0d late beats of the previous slot injected", memory.late_beats);
    memory.late_percent = 0;
    memory.late_foreign = 0;

    // Both slots have bit 0 clear and the same geometry, so only the start's invalidation keeps their blocks apart.
    load_case("resident");
    if (case_registers[SLOT][0] != memory.slot[0]) begin
      fail("resident and slot_b differ in slot bit 0");
    end
    configure();
    render("resident after slot_b", 0);

    // C2 and C4: slot 0 then slot 1, with beats of each slot-0 block passing as its slot-1 twin is missed
    previous_slot = memory.slot;
    load_case("slot_a");
    configure();
    memory.late_slot = previous_slot;
    memory.late_percent = 100;
    render("slot_a after resident", 0);
    memory.late_percent = 0;
    run_leftover();
  endtask

  // The last request of slot 4 waits at req_valid while another copy's delivery fills its block. The copy must
  // stay busy until the request is taken, ignore the delivery that answers it, and slot 6, which shares slot[0],
  // must then see none of slot 4's samples.
  task automatic run_leftover();
    logic [63:0] value;
    logic [23:0] address;
    longint began;
    int requests;
    int spoiled;
    load_case("leftover_a");
    configure();
    memory.foreign_percent = 0;
    memory.ready_percent = 100;
    memory.shuffle = 1;
    requests = memory.requests;
    spoiled = memory.spoiled_beats;
    memory.hold_number = requests + case_requests - 1;
    start_volume("leftover_a, last request held", 0);
    began = cycle;
    while (!voxels.volume_done()) begin
      wait_clocks(16);
      if (cycle - began > 60000) begin
        fail($sformatf("leftover_a: %0d of %0d beats with its last request held", voxels.received,
                       voxels.expected.size()));
      end
    end
    if (!memory.holding || !memory.hold_kept) begin
      fail("leftover_a ended without its last request held");
    end
    address = memory.holding_addr;

    for (int poll = 0; poll < 6; poll++) begin
      read_status(value);
      if (!value[STATUS_BUSY]) begin
        fail($sformatf("STATUS reads %h while request %h waits at req_valid", value, address));
      end
      if (req_valid !== 1'b1 || req_addr !== address) begin
        fail($sformatf("request %h left req_valid before it was taken", address));
      end
    end

    $display("leftover_a: request %h held past the last voxel, %0d cycles after the start", address, cycle - began);

    // the SoC order: every copy idle, then nothing outstanding at the controller, then the bus clean
    memory.spoil_held = 1;
    memory.hold_kept = 0;
    wait_volume();
    if (memory.requests - requests != case_requests || memory.spoiled_beats - spoiled != 8) begin
      fail($sformatf("leftover_a: %0d requests and %0d spoiled beats, expected %0d and 8", memory.requests - requests,
                     memory.spoiled_beats - spoiled, case_requests));
    end
    memory.requests_allowed = 0;
    render("leftover_a again, late delivery of the held request ignored", 1);
    memory.requests_allowed = 1;
    load_case("leftover_b");
    configure();
    render("leftover_b, slot 6 after slot 4", 0);
  endtask

  task automatic run_apex();
    real rate;
    load_case("apex");
    bring_up();
    configure();
    load_table();
    memory.shuffle = 1;
    memory.latency_min = 8;
    memory.latency_max = 40;
    render("apex, cold", 0);
    render("apex, again", 1);
    rate = cycles_per_voxel(0, voxels.received - 1);
    $display("FIGURE apex_cycles_per_voxel %0.3f", rate);
  endtask

  task automatic run_edges();
    load_case("edges");
    bring_up();
    configure();
    load_table();
    memory.shuffle = 1;
    memory.interleave = 1;
    memory.duplicate_percent = 5;
    memory.foreign_percent = 5;
    render("edges", 0);

    // quarters of the walk, one starting on a skipped code
    use_copy(1);
    configure();
    render("edges, bricks of copy 1", 0);
    load_case("edges");
    use_copy(3);
    configure();
    render("edges, bricks of copy 3", 0);
    load_case("clamp");
    configure();
    render("clamp", 0);

    // The only miss of the volume ends with a beat for the far bank pair.
    load_case("single");
    configure();
    memory.foreign_percent = 0;
    memory.duplicate_percent = 0;
    memory.last_pair = 3;
    render("single, far pair last", 0);
    memory.last_pair = 0;
    render("single, near pair last", 0);
  endtask

  task automatic run_backpressure();
    logic [63:0] value;
    logic [63:0] other_table[0:127];
    int requests;
    int row;
    int dropped;
    $readmemh("tests/cases/saturate/table.hex", other_table);
    load_case("cold");
    if (other_table[5] === case_table[5] || $isunknown(other_table[5])) begin
      fail("the saturate table does not differ from the cold case's");
    end
    bring_up();
    ring.gap_min = 1;
    ring.gap_max = 12;
    configure();
    load_table();
    memory.shuffle = 1;
    memory.interleave = 1;
    memory.latency_min = 5;
    memory.latency_max = 200;
    memory.ready_percent = 35;
    memory.gap_percent = 25;
    voxels.ready_percent = 30;
    requests = memory.requests;
    dropped = 0;
    start_volume("cold under backpressure", 0);

    // Broadcast table writes of other weights while the volume runs must be dropped whole. The output is held
    // while each one passes, so the volume cannot end under it.
    while (!voxels.volume_done()) begin
      case ($urandom_range(0, 2))
        0: read_status(value);
        1: check_registers("during the volume");
        default: begin
          voxels.stall = 1;
          if (!voxels.volume_done()) begin
            row = $urandom_range(0, 127);
            ring.table_write(7'(row), other_table[row], 5'($urandom), 1);
            read_status(value);
            if (!value[STATUS_DROPPED] || !value[STATUS_BUSY]) begin
              fail($sformatf("a table write to row %0d during the volume was not dropped, STATUS %h", row, value));
            end
            clear_dropped();
            dropped++;
          end
          voxels.stall = 0;
        end
      endcase
      repeat ($urandom_range(0, 30)) @(posedge ring_clk);
    end
    wait_volume();
    if (dropped < 4) begin
      fail($sformatf("only %0d table writes met the running volume", dropped));
    end
    if (memory.requests - requests != case_requests) begin
      fail($sformatf("%0d requests under backpressure, the model makes %0d", memory.requests - requests,
                     case_requests));
    end
    $display("%0d table writes dropped during the volume", dropped);

    // The next volume still sees the table loaded before, and a load while idle is taken.
    memory.ready_percent = 100;
    memory.gap_percent = 0;
    voxels.ready_percent = 100;
    load_case("resident");
    configure();
    render("resident, table as before the dropped writes", 0);
    load_case("saturate");
    configure();
    load_table(1);
    render("saturate, table loaded while idle", 0);
  endtask

  task automatic run_ring();
    logic [63:0] value;
    real period;
    logic [63:0] written;
    logic [7:0] bytes[$];
    logic [7:0] tail[$];
    int length;
    load_case("single");
    bring_up();

    // random values through every register
    for (int pass = 0; pass < 3; pass++) begin
      for (int address = BRICKS; address <= SLOT; address++) begin
        write_register(8'(address), {$urandom, $urandom});
      end
      ring.write(ID, {$urandom, $urandom});
      ring.write(8'h0C + 8'($urandom_range(0, 243)), {$urandom, $urandom});
      check_registers("after random writes");
    end

    // other positions on the ring
    for (int hop = 1; hop < 32; hop++) begin
      ring.write(BRICKS, {$urandom, $urandom}, 5'(hop), 0);
      ring.table_write(7'($urandom), {$urandom, $urandom}, 5'(hop), 0);
      ring.frame(bytes, ring.READ, GRID, {$urandom, $urandom}, 5'(hop), 0);
      ring.send(bytes);
    end
    expect_no_drop("frames for other copies");
    check_registers("after frames for other copies");
    for (int i = 0; i < 4; i++) begin
      write_register(8'h07, {$urandom, $urandom});
      ring.write(8'h07, shadow[8'h07], 5'($urandom), 1);
      check_registers("after a broadcast write");
    end

    // long, joined and cut frames
    written = {$urandom, $urandom};
    ring.frame(bytes, ring.WRITE, SLOT, written);
    repeat (5) bytes.push_back(8'($urandom));
    ring.send(bytes);
    shadow[SLOT] = written;
    check_registers("after a long frame");
    ring.frame(bytes, ring.WRITE, SLOT, {$urandom, $urandom});
    ring.frame(tail, ring.WRITE, BRICKS, {$urandom, $urandom});
    shadow[SLOT] = {bytes[9], bytes[8], bytes[7], bytes[6], bytes[5], bytes[4], bytes[3], bytes[2]};
    bytes = {bytes, tail};
    ring.send(bytes);
    check_registers("after two frames with no gap");
    for (length = 1; length < 10; length++) begin
      ring.frame(bytes, ring.WRITE, 8'(BRICKS + $urandom_range(0, 9)), {$urandom, $urandom});
      bytes = bytes[0:length - 1];
      ring.send(bytes, $urandom_range(1, 3));
      check_registers($sformatf("after a cut frame of %0d bytes", length));
    end

    // ring reset in mid-frame, with the tail still arriving after release
    ring.frame(bytes, ring.WRITE, GRID, {$urandom, $urandom});
    repeat (6) bytes.push_back(8'($urandom));
    fork
      ring.send(bytes, 2);
      begin
        repeat (4) @(posedge ring_clk);
        ring_reset_assert();
        repeat (3) @(posedge ring_clk);
        ring_reset_release();
      end
    join
    for (int address = 0; address < 16; address++) begin
      shadow[address] = '0;
    end
    check_registers("after a ring reset in mid-frame");

    // A frame starting in the first ring cycle after release is ignored, and the next one is not.
    repeat (4) @(posedge ring_clk);
    ring_reset_assert();
    repeat (4) @(posedge ring_clk);
    ring.frame(bytes, ring.WRITE, SLOT, 64'h1f);
    fork
      begin
        @(negedge ring_clk);
        #(ring_period * 0.2);
        ring_rst_n = 1'b1;
      end
      ring.send(bytes, 1);
    join
    check_registers("after a frame in the first cycle after a ring reset");
    write_register(SLOT, 64'h15);
    check_registers("after the first frame after a ring reset");

    // The core clock is slowed to 200 ns here so a handshake outlasts several frames, which a 1 ns clock never allows.
    period = clk_period;
    clk_period = 200.0;
    repeat (2) @(posedge clk);
    ring.table_write(7'($urandom), {$urandom, $urandom}, 0, 0, 1);
    for (int i = 0; i < 2; i++) begin
      read_status(value);
      if (!value[STATUS_IN_FLIGHT] || value[STATUS_DROPPED]) begin
        fail($sformatf("STATUS reads %h during a table write with a slow core clock", value));
      end
    end
    ring.write(SLOT, {$urandom, $urandom}, 0, 0, 1);
    read_status(value);
    if (!value[STATUS_IN_FLIGHT] || !value[STATUS_DROPPED]) begin
      fail($sformatf("a register write during a table write was not dropped, STATUS %h", value));
    end
    do begin
      read_status(value);
    end while (value[STATUS_IN_FLIGHT]);
    check_registers("after a register write during a table write");
    clear_dropped();
    ring.table_write(7'($urandom), {$urandom, $urandom}, 0, 0, 1);
    ring.start(0, 0, 0, 1);
    read_status(value);
    if (!value[STATUS_IN_FLIGHT] || !value[STATUS_DROPPED]) begin
      fail($sformatf("a volume start during a table write was not dropped, STATUS %h", value));
    end
    do begin
      read_status(value);
    end while (value[STATUS_IN_FLIGHT]);
    repeat (4) @(posedge clk);
    read_status(value);
    if (value[STATUS_BUSY]) begin
      fail($sformatf("a dropped volume start ran, STATUS %h", value));
    end
    clear_dropped();
    clk_period = period;
    repeat (4) @(posedge clk);

    // broadcast table loads
    load_case("saturate");
    configure();
    load_table(1);
    render("saturate, broadcast table", 0);
    load_case("single");
    configure();
    load_table(1);
    render("single, broadcast table", 0);
  endtask

  task automatic run_core_reset();
    logic [63:0] value;
    longint waited;
    int target;
    int requests;
    int drops;
    real phases[5] = '{0.02, 0.37, 0.5, 0.81, 0.99};
    load_case("cold");
    bring_up();
    configure();
    load_table();
    memory.shuffle = 1;
    memory.interleave = 1;
    memory.latency_min = 10;
    memory.latency_max = 60;
    start_volume("cold, cut by a core reset", 0);

    // hold a request and a voxel beat, then reset the core
    memory.ready_percent = 50;
    voxels.ready_percent = 50;
    while (voxels.received < 40) begin
      wait_clocks(8);
    end
    waited = 0;
    do begin
      @(posedge clk);
      #(clk_period * 0.1);
      waited++;
      if (waited > 50000) begin
        fail("no cycle with both a request and a voxel beat waiting");
      end
    end while (!(req_valid && vox_valid));
    memory.stall = 1;
    voxels.stall = 1;
    memory.ready_percent = 100;
    voxels.ready_percent = 100;
    wait_clocks(5);
    memory.foreign_percent = 60;
    drops = joint_drops;
    core_reset_assert();

    // Both stay waiting through the second edge. Ready then rises, so a valid still high at the clearing edge would
    // complete a transfer there.
    repeat (2) @(posedge clk);
    #(clk_period * 0.1);
    memory.stall = 0;
    voxels.stall = 0;
    wait_core_cleared();
    voxels.stop_volume();
    memory.requests_allowed = 0;
    if (joint_drops != drops + 1) begin
      fail("the waiting request and voxel beat were not cut together by the core reset");
    end

    // the ring during the core reset
    repeat (4) @(posedge ring_clk);
    read_status(value);
    if (!value[STATUS_IN_RESET]) begin
      fail($sformatf("STATUS reads %h while the core is in reset", value));
    end
    check_registers("during the core reset");
    ring.table_write(7'd17, ~case_table[17], 0, 0, 3);
    ring.start(1, 0, 0, 3);
    read_status(value);
    if (!value[STATUS_DROPPED]) begin
      fail($sformatf("core commands during the core reset were not dropped, STATUS %h", value));
    end
    clear_dropped();
    memory.foreign_percent = 0;
    core_reset_release();

    // Nothing moves after release until the next start; then the same indices are looked up again.
    repeat (20) @(posedge ring_clk);
    read_status(value);
    if (value[3:0] !== 4'b0000) begin
      fail($sformatf("STATUS reads %h after the core reset", value));
    end
    check_registers("after the core reset");
    wait_quiet_memory();
    memory.requests_allowed = 1;
    render("cold, same slot after a core reset", 1);

    // a core reset in the middle of a volume start handshake
    point_memory();
    memory.requests_allowed = 0;
    fork
      ring.start(0, 0, 0, 1);
      begin
        repeat (10) @(posedge ring_clk);
        #(ring_period * 0.05);
        rst_n = 1'b0;
      end
    join
    repeat (6) @(posedge ring_clk);
    core_reset_release();
    repeat (30) @(posedge ring_clk);
    read_status(value);
    if (!value[STATUS_DROPPED] || value[STATUS_BUSY] || value[STATUS_IN_FLIGHT]) begin
      fail($sformatf("STATUS reads %h after a core reset during a volume start", value));
    end
    clear_dropped();

    // A pulse of the minimum width a few ns after a volume start's tenth byte. The ring must see the core in
    // reset even though the pulse is shorter than a ring clock, so the start is dropped and never runs.
    for (int offset = 0; offset < 7; offset++) begin
      fork
        ring.start(0, 0, 0, 1);
        begin
          repeat (10) @(posedge ring_clk iff ring_in_valid);
          #(0.5 + 2.0 * offset);
          rst_n = 1'b0;
          #(clk_period * 3.0);
          rst_n = 1'b1;
        end
      join
      repeat (30) @(posedge ring_clk);
      read_status(value);
      if (!value[STATUS_DROPPED] || value[STATUS_BUSY] || value[STATUS_IN_FLIGHT]) begin
        fail($sformatf("STATUS reads %h after a three-cycle core reset %0.1f ns after a volume start", value,
                       0.5 + 2.0 * offset));
      end
      clear_dropped();
    end
    memory.requests_allowed = 1;

    // Core resets at random points of a volume, at several phases of clk, the last just before a rising edge.
    // Both ports keep moving, so transfers at the first two edges are checked as ordinary ones.
    load_case("resident");
    configure();
    foreach (phases[round]) begin
      start_volume($sformatf("resident, cut by a core reset at phase %0.2f", phases[round]), 1'($urandom));
      target = $urandom_range(0, 200);
      while (voxels.received < target) begin
        wait_clocks(8);
      end
      voxels.ready_percent = $urandom_range(20, 100);
      voxels.burst = 1'($urandom);
      memory.ready_percent = $urandom_range(20, 100);
      wait_clocks($urandom_range(0, 300));
      core_reset_assert(phases[round]);
      wait_core_cleared();
      voxels.stop_volume();
      memory.requests_allowed = 0;
      wait_clocks($urandom_range(0, 40));
      core_reset_release();
      voxels.ready_percent = 100;
      voxels.burst = 0;
      memory.ready_percent = 100;
      wait_quiet_memory();
      memory.requests_allowed = 1;
      do begin
        read_status(value);
      end while (value[STATUS_IN_RESET]);
      if (value[3:0] !== 4'b0000) begin
        fail($sformatf("STATUS reads %h after a core reset in round %0d", value, round));
      end
    end

    // A pulse of exactly the minimum width must stop the volume.
    start_volume("resident, cut by a three-cycle reset", 0);
    while (voxels.received < 20) begin
      wait_clocks(8);
    end
    @(posedge clk);
    #(clk_period * 0.5);
    rst_n = 1'b0;
    #(clk_period * 3.0);
    rst_n = 1'b1;
    wait_clocks(1);
    voxels.stop_volume();
    memory.requests_allowed = 0;
    wait_clocks(200);
    wait_quiet_memory();
    memory.requests_allowed = 1;
    read_status(value);
    if (value[3:0] !== 4'b0000 || voxels.received >= voxels.expected.size()) begin
      fail($sformatf("a three-cycle core reset did not stop the volume, STATUS %h", value));
    end

    // a volume start whose handshake meets the release
    point_memory();
    voxels.expect_volume("resident, started at the core reset release", case_beats);
    requests = memory.requests;
    core_reset_assert();
    fork
      ring.start(0, 0, 0, 1);
      begin
        repeat (9) @(posedge ring_clk);
        #(ring_period * 0.7);
        rst_n = 1'b1;
      end
    join
    do begin
      read_status(value);
    end while (value[STATUS_IN_FLIGHT]);
    repeat (20) @(posedge ring_clk);
    read_status(value);
    if (value[STATUS_DROPPED]) begin
      $display("volume start at the release was dropped");
      if (voxels.received != 0 || value[STATUS_BUSY]) begin
        fail($sformatf("a dropped volume start ran, STATUS %h", value));
      end
      clear_dropped();
      ring.start(0, 0, 0, 3);
    end else begin
      $display("volume start at the release was taken");
    end
    wait_volume();
    if (memory.requests - requests != case_requests) begin
      fail($sformatf("%0d requests after core resets, the model makes %0d", memory.requests - requests,
                     case_requests));
    end

    // both resets, then a new volume on the table loaded before them
    ring_reset_assert();
    core_reset_assert();
    repeat (3) @(posedge ring_clk);
    core_reset_release();
    repeat (5) @(posedge ring_clk);
    ring_reset_release();
    repeat (8) @(posedge ring_clk);
    for (int address = 0; address < 16; address++) begin
      shadow[address] = '0;
    end
    check_registers("after both resets");
    load_case("slot_c");
    configure();
    render("slot_c after both resets, table kept", 0);
  endtask

  task automatic run_ring_reset();
    logic [63:0] value;
    int requests;
    logic [7:0] bytes[$];
    real phases[3] = '{0.02, 0.5, 0.98};
    load_case("resident");
    bring_up();
    configure();
    load_table();
    memory.shuffle = 1;
    memory.latency_min = 10;
    memory.latency_max = 60;
    requests = memory.requests;
    start_volume("resident across ring resets", 0);
    while (voxels.received < 40) begin
      wait_clocks(8);
    end

    // Frames cut by the shortest reset at several phases of the ring clock, released while their tails still
    // arrive. A fall just after a rising edge leaves the least time for ring_out_valid to drop.
    foreach (phases[round]) begin
      ring.frame(bytes, ring.WRITE, SLOT, 64'h0a + 64'(round));
      repeat (4) bytes.push_back(8'($urandom));
      fork
        ring.send(bytes, 2);
        begin
          repeat (5) @(posedge ring_clk);
          #(ring_period * phases[round]);
          ring_rst_n = 1'b0;
          #(ring_period * 3.0);
          ring_rst_n = 1'b1;
        end
      join
      for (int address = 0; address < 16; address++) begin
        shadow[address] = '0;
      end
      read_status(value);
      if (!value[STATUS_BUSY] || voxels.volume_done()) begin
        fail($sformatf("the volume should still run after the ring reset, STATUS %h", value));
      end
      check_registers($sformatf("after a ring reset at phase %0.2f in mid-volume", phases[round]));
    end
    $display("%0d frame bytes forwarded after ring_rst_n fell", ring.forwarded_in_reset);

    // first-cycle frame after a second ring reset
    ring_reset_assert();
    repeat (6) @(posedge ring_clk);
    ring.frame(bytes, ring.WRITE, SLOT, 64'h1b);
    fork
      begin
        @(negedge ring_clk);
        #(ring_period * 0.2);
        ring_rst_n = 1'b1;
      end
      ring.send(bytes, 1);
    join
    check_registers("after a frame in the first cycle after a ring reset");
    wait_volume();
    if (memory.requests - requests != case_requests) begin
      fail($sformatf("%0d requests across ring resets, the model makes %0d", memory.requests - requests,
                     case_requests));
    end

    // new configuration, new volume
    load_case("slot_a");
    configure();
    check_registers("after reconfiguration");
    render("slot 1 after ring resets", 0);
  endtask

  // COUNTEREXAMPLES OF THE PROTOCOL MODELS
  task automatic run_murphi_cases();
    // C1: a queued request whose block another copy's delivery completes must still go out unchanged.
    load_case("conflict");
    configure();
    memory.early.delete();
    memory.foreign_percent = 0;
    memory.duplicate_percent = 0;
    memory.ready_percent = 50;
    memory.held_percent = 60;
    render("conflict, requests held past another copy's delivery", 0);
    $display("%0d requests held until a foreign delivery of their block had passed", memory.held_requests);

    // C3: a request taken while another copy's delivery of its block is half sent gets eight beats of its own.
    memory.held_beats = 4;
    render("conflict, requests taken in the middle of another copy's delivery", 0);
    $display("%0d requests held in all", memory.held_requests);
    if (memory.held_requests == 0) begin
      fail("no request was held past a foreign delivery");
    end
    memory.held_percent = 0;
    memory.held_beats = 8;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    void'($urandom(seed));
    case (test)
      "collide", "volume_change", "ring", "core_reset": watchdog_cycles = 300000;
      default: watchdog_cycles = 160000;
    endcase
    cycle = 0;
    pass_beats = 0;
    range_lanes = 0;
    ring_period = test == "workload" ? 10.0 : 10.036;
    ring.period = ring_period;
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test, seed, clk_period, ring_period);

    fork
      forever begin
        #(clk_period * 0.5);
        clk = ~clk;
      end
      // The ring clock starts at an odd phase so its edges never line up with the core clock.
      begin
        #3.71;
        forever begin
          #(ring_period * 0.5);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  end

  initial begin
    #23.3;
    rst_n = 1'b1;
    #31.9;
    ring_rst_n = 1'b1;
  end

  initial begin
    #0.1;
    case (test)
      "workload": run_workload();
      "cold": run_cold();
      "collide": run_collide();
      "volume_change": run_volume_change();
      "apex": run_apex();
      "edges": run_edges();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      default: fail("unknown test");
    endcase
    $display("%0d voxel beats checked, %0d fill beats passed through", voxels.total_beats, pass_beats);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
