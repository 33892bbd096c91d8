// ==========================================================================
// lane_tb.sv : self-checking testbench of the accumulator lanes
// ==========================================================================

`timescale 1ns/10ps

module lane_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real         CLK_NS         = 10.0;
  localparam int          RANDOM_COMMANDS = 4000;
  localparam int          SCAN_COMMANDS  = 400;
  localparam int          MAX_REPORTS    = 20;
  localparam int          MAX_CYCLES     = 200000;
  localparam int          RING           = 16;

  localparam logic [63:0] AREA_MASK      = 64'h0000_0000_00FF_FFFF;
  localparam logic [63:0] RUNS_MASK      = 64'h0000_0FFF_FF00_0000;
  localparam logic [63:0] TOP_MASK       = 64'hFFFF_F000_0000_0000;

  localparam int          CASES          = 9;
  localparam int          CASE_SUMS      = 0;
  localparam int          CASE_STALE     = 1;
  localparam int          CASE_BACK      = 2;
  localparam int          CASE_LIMITS    = 3;
  localparam int          CASE_RANDOM    = 4;
  localparam int          CASE_SCAN      = 5;
  localparam int          CASE_PINS      = 6;
  localparam int          CASE_RECORDS   = 7;
  localparam int          CASE_SCAN_FIRST = 8;

  string case_names [CASES] = '{"sums", "stale", "back_to_back", "projection_limits",
                                "random", "scan_bypass", "bank_pins", "records",
                                "scan_first_update"};

  // --------------------------------------------------------------------------
  // Clock, reset and lane controls
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_read_unknown = 1'b1;

  always #(CLK_NS / 2) clk = ~clk;

  logic        next_men = 1'b0;
  logic        next_wen = 1'b0;
  logic        next_ren = 1'b0;
  logic [7:0]  next_addr = '0;
  logic        next_take = 1'b0;
  logic        next_keep = 1'b0;
  logic        next_merge = 1'b0;
  logic        next_load = 1'b0;
  logic        next_capture = 1'b0;

  logic [12:0] area_increment = '0;
  logic        run_increment = 1'b0;
  logic [10:0] top_increment = '0;
  logic [63:0] operand_in = '0;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic        area_men, area_wen, area_ren;
  logic [7:0]  area_addr;
  logic [63:0] area_din, area_dout, area_read, area_bypass, area_record;

  logic        proj_men, proj_wen, proj_ren;
  logic [7:0]  proj_addr;
  logic [63:0] proj_din, proj_dout, proj_read, proj_bypass, proj_record;

  area_lane u_area (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .next_men       (next_men),
    .next_wen       (next_wen),
    .next_ren       (next_ren),
    .next_addr      (next_addr),
    .next_take      (next_take),
    .next_merge     (next_merge),
    .next_load      (next_load),
    .next_capture   (next_capture),
    .area_increment (area_increment),
    .run_increment  (run_increment),
    .top_increment  (top_increment),
    .bank_men       (area_men),
    .bank_wen       (area_wen),
    .bank_ren       (area_ren),
    .bank_addr      (area_addr),
    .bank_din       (area_din),
    .bank_dout      (area_dout),
    .scan_mode      (scan_mode),
    .bank_read      (area_read),
    .bank_bypass    (area_bypass),
    .record         (area_record)
  );

  projection_lane u_projection (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .next_men     (next_men),
    .next_wen     (next_wen),
    .next_ren     (next_ren),
    .next_addr    (next_addr),
    .next_take    (next_take),
    .next_keep    (next_keep),
    .next_merge   (next_merge),
    .next_load    (next_load),
    .next_capture (next_capture),
    .operand_in   (operand_in),
    .bank_men     (proj_men),
    .bank_wen     (proj_wen),
    .bank_ren     (proj_ren),
    .bank_addr    (proj_addr),
    .bank_din     (proj_din),
    .bank_dout    (proj_dout),
    .scan_mode    (scan_mode),
    .bank_read    (proj_read),
    .bank_bypass  (proj_bypass),
    .record       (proj_record)
  );

  // --------------------------------------------------------------------------
  // Bank models
  // --------------------------------------------------------------------------

  // The macro's output register holds its last read, and is unknown until
  // the first one. In scan modes the raw read data is unknown or garbage,
  // so that only the bypass register can reach the lanes.
  logic [63:0] area_memory [256];
  logic [63:0] proj_memory [256];
  logic [63:0] area_macro_out = 'x;
  logic [63:0] proj_macro_out = 'x;
  logic [63:0] area_garbage = '0;
  logic [63:0] proj_garbage = '0;
  logic [63:0] area_bypass_reg = '0;
  logic [63:0] proj_bypass_reg = '0;

  always @(posedge clk) begin
    if (area_men && area_wen) area_memory[area_addr] <= area_din;
    else if (area_men && area_ren) area_macro_out <= area_memory[area_addr];
    if (proj_men && proj_wen) proj_memory[proj_addr] <= proj_din;
    else if (proj_men && proj_ren) proj_macro_out <= proj_memory[proj_addr];
  end

  assign area_read   = !scan_mode ? area_macro_out : scan_read_unknown ? 64'hx : area_garbage;
  assign proj_read   = !scan_mode ? proj_macro_out : scan_read_unknown ? 64'hx : proj_garbage;
  assign area_bypass = area_bypass_reg;
  assign proj_bypass = proj_bypass_reg;
  assign area_dout   = scan_mode ? area_bypass : area_read;
  assign proj_dout   = scan_mode ? proj_bypass : proj_read;

  // --------------------------------------------------------------------------
  // Bypass plan
  // --------------------------------------------------------------------------

  // cycle counts the falling edges at which the controls change. The bypass
  // value seen around falling edge n is ring entry n, set at the rising
  // edge before it and then refilled at random for 16 cycles on, so that a
  // command can plan the values of its own data cycles.
  int          cycle = 0;
  logic [63:0] area_ring [RING];
  logic [63:0] proj_ring [RING];

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  always @(posedge clk) begin
    area_bypass_reg <= area_ring[(cycle + 1) % RING];
    proj_bypass_reg <= proj_ring[(cycle + 1) % RING];
    area_ring[(cycle + 1) % RING] = random64();
    proj_ring[(cycle + 1) % RING] = random64();
    area_garbage <= random64();
    proj_garbage <= random64();
  end

  // --------------------------------------------------------------------------
  // Reference arithmetic
  // --------------------------------------------------------------------------

  function automatic longint unsigned field_limit(input int field);
    return (field == 0) ? 64'hFF_FFFF : 64'hF_FFFF;
  endfunction

  function automatic int field_lsb(input int field);
    return (field == 0) ? 0 : (field == 1) ? 24 : 44;
  endfunction

  function automatic logic [63:0] area_expected(input logic [63:0] stored, input logic [63:0] source,
                                                input logic first, input logic merge,
                                                input logic has_run, input logic [12:0] area_step,
                                                input logic [10:0] top_step);
    logic [63:0]     result;
    longint unsigned limit, augend, addend, step, operand, written;
    result = '0;
    for (int field = 0; field < 3; field++) begin
      limit   = field_limit(field);
      augend  = (stored >> field_lsb(field)) & limit;
      addend  = merge ? (source >> field_lsb(field)) & limit : 0;
      step    = !has_run ? 0 : (field == 0) ? area_step : (field == 1) ? 1 : top_step;
      operand = (addend + step > limit) ? limit : addend + step;
      if (first) written = operand;
      else written = (augend + operand > limit) ? limit : augend + operand;
      result |= written << field_lsb(field);
    end
    return result;
  endfunction

  // Fields {max 2b+1, min 2b+1, max 2b, min 2b}, odd fields are maxima
  function automatic logic [63:0] proj_expected(input logic [63:0] stored, input logic [63:0] source,
                                                input logic [63:0] run, input logic first,
                                                input logic merge, input logic keep);
    logic [63:0]        result;
    logic signed [15:0] held, partner, own, candidate;
    logic               maximum, beyond;
    for (int field = 0; field < 4; field++) begin
      maximum = field % 2;
      held    = stored[16*field +: 16];
      partner = source[16*field +: 16];
      own     = run[16*field +: 16];
      if (!merge) candidate = own;
      else if (keep) candidate = partner;
      else if (maximum) candidate = (own > partner) ? own : partner;
      else candidate = (own < partner) ? own : partner;
      beyond = maximum ? (candidate > held) : (candidate < held);
      result[16*field +: 16] = (first || beyond) ? candidate : held;
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  int          commands [CASES];
  int          checks [CASES];
  int          failures [CASES];
  int          reports = 0;
  int          current_case = CASE_SUMS;

  logic [63:0] area_expect [256];
  logic [63:0] proj_expect [256];

  // Expected writes, in order
  int          area_write_addr [$];
  logic [63:0] area_write_data [$];
  string       area_write_note [$];
  int          area_write_case [$];
  int          proj_write_addr [$];
  logic [63:0] proj_write_data [$];
  string       proj_write_note [$];
  int          proj_write_case [$];

  // Expected source register contents, by the cycle they must show
  int          record_due [$];
  logic [63:0] record_area [$];
  logic [63:0] record_proj [$];
  string       record_note [$];
  int          record_case [$];

  task automatic judge(input int case_id, input logic pass, input string message);
    checks[case_id]++;
    if (!pass) begin
      failures[case_id]++;
      reports++;
      if (reports <= MAX_REPORTS) $display("LANE FAIL %s", message);
    end
  endtask

  function automatic string describe_area(input logic [63:0] word);
    return $sformatf("top %0h runs %0h area %0h", word[63:44], word[43:24], word[23:0]);
  endfunction

  function automatic string describe_proj(input logic [63:0] word);
    return $sformatf("%0d %0d %0d %0d", $signed(word[63:48]), $signed(word[47:32]),
                     $signed(word[31:16]), $signed(word[15:0]));
  endfunction

  // Write data at every rising edge with a write enable
  always @(posedge clk) begin : write_check
    int          addr;
    logic [63:0] data;
    string       note;
    int          case_id;

    if (rst_n && area_men && area_wen) begin
      if (area_write_addr.size() == 0) begin
        judge(CASE_PINS, 1'b0, $sformatf("area write to %0d with none expected", area_addr));
      end else begin
        addr    = area_write_addr.pop_front();
        data    = area_write_data.pop_front();
        note    = area_write_note.pop_front();
        case_id = area_write_case.pop_front();
        judge(case_id, area_addr === addr[7:0] && area_din === data,
              $sformatf("area %s %s: label %0d written %s, expected label %0d %s",
                        case_names[case_id], note, area_addr, describe_area(area_din),
                        addr, describe_area(data)));
      end
    end
    if (rst_n && proj_men && proj_wen) begin
      if (proj_write_addr.size() == 0) begin
        judge(CASE_PINS, 1'b0, $sformatf("projection write to %0d with none expected", proj_addr));
      end else begin
        addr    = proj_write_addr.pop_front();
        data    = proj_write_data.pop_front();
        note    = proj_write_note.pop_front();
        case_id = proj_write_case.pop_front();
        judge(case_id, proj_addr === addr[7:0] && proj_din === data,
              $sformatf("projection %s %s: label %0d written %s, expected label %0d %s",
                        case_names[case_id], note, proj_addr, describe_proj(proj_din),
                        addr, describe_proj(data)));
      end
    end
    if (rst_n && ((area_wen && area_ren) || (proj_wen && proj_ren))) begin
      judge(CASE_PINS, 1'b0, "write and read enable together");
    end
  end

  // --------------------------------------------------------------------------
  // Command driver
  // --------------------------------------------------------------------------

  logic        capture_pending = 1'b0;
  int          busy_until [256];
  logic        last_men = 1'b0;
  logic        last_wen = 1'b0;
  logic        last_ren = 1'b0;
  logic [7:0]  last_addr = '0;

  // One bank cycle of controls, driven at the falling edge. The bank pins
  // driven one cycle before are checked first, and any record due is
  // compared.
  task automatic slot(input logic men, input logic wen, input logic ren, input logic [7:0] addr,
                      input logic take, input logic keep, input logic merge, input logic load,
                      input logic capture);
    @(negedge clk);
    cycle++;
    if (cycle > MAX_CYCLES) begin
      $display("LANE FAIL watchdog at cycle %0d", cycle);
      $fatal(1, "LANES FAIL watchdog");
    end

    if (rst_n && cycle > 1) begin
      judge(CASE_PINS, {area_men, area_wen, area_ren} === {last_men, last_wen, last_ren} &&
                       {proj_men, proj_wen, proj_ren} === {last_men, last_wen, last_ren} &&
                       (!last_men || (area_addr === last_addr && proj_addr === last_addr)),
            $sformatf("bank pins at cycle %0d", cycle));
    end

    while (record_due.size() > 0 && record_due[0] <= cycle) begin
      int          due = record_due.pop_front();
      logic [63:0] area_word = record_area.pop_front();
      logic [63:0] proj_word = record_proj.pop_front();
      string       note = record_note.pop_front();
      int          case_id = record_case.pop_front();
      judge(CASE_RECORDS, area_record === area_word,
            $sformatf("area record %s %s: %s, expected %s", case_names[case_id], note,
                      describe_area(area_record), describe_area(area_word)));
      judge(CASE_RECORDS, proj_record === proj_word,
            $sformatf("projection record %s %s: %s, expected %s", case_names[case_id], note,
                      describe_proj(proj_record), describe_proj(proj_word)));
    end

    next_men     = men;
    next_wen     = wen;
    next_ren     = ren;
    next_addr    = men ? addr : $urandom;
    next_take    = take;
    next_keep    = keep;
    next_merge   = merge;
    next_load    = load;
    next_capture = capture | capture_pending;
    capture_pending = 1'b0;
    last_men  = men;
    last_wen  = wen;
    last_ren  = ren;
    last_addr = next_addr;

    // Operands are valid only in the cycle the lanes load them
    area_increment = $urandom;
    run_increment  = $urandom;
    top_increment  = $urandom;
    operand_in     = random64();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) slot(0, 0, 0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic drive_operands(input logic has_run, input logic [12:0] area_step,
                                input logic [10:0] top_step, input logic [63:0] run);
    area_increment = has_run ? area_step : 13'd0;
    run_increment  = has_run;
    top_increment  = has_run ? top_step : 11'd0;
    operand_in     = run;
  endtask

  // Stored and source values as the lanes will see them. In scan mode
  // they are the bypass values planned for the data cycles.
  logic        plan_given = 1'b0;
  logic [63:0] plan_area_stored, plan_area_source, plan_proj_stored, plan_proj_source;

  task automatic plan_bypass(input logic [63:0] area_stored, input logic [63:0] area_source,
                             input logic [63:0] proj_stored, input logic [63:0] proj_source);
    plan_given       = 1'b1;
    plan_area_stored = area_stored;
    plan_area_source = area_source;
    plan_proj_stored = proj_stored;
    plan_proj_source = proj_source;
  endtask

  task automatic seen_values(input int stored_cycle, input int source_cycle, input int label,
                             input int source_label,
                             output logic [63:0] area_stored, output logic [63:0] area_source,
                             output logic [63:0] proj_stored, output logic [63:0] proj_source);
    if (scan_mode) begin
      if (plan_given) begin
        area_ring[source_cycle % RING] = plan_area_source;
        proj_ring[source_cycle % RING] = plan_proj_source;
        area_ring[stored_cycle % RING] = plan_area_stored;
        proj_ring[stored_cycle % RING] = plan_proj_stored;
      end
      area_stored = area_ring[stored_cycle % RING];
      proj_stored = proj_ring[stored_cycle % RING];
      area_source = area_ring[source_cycle % RING];
      proj_source = proj_ring[source_cycle % RING];
    end else begin
      area_stored = area_expect[label];
      proj_stored = proj_expect[label];
      area_source = area_expect[source_label];
      proj_source = proj_expect[source_label];
    end
    plan_given = 1'b0;
  endtask

  // A first update in scan mode is counted apart, so that its rule can be
  // told from the bypass select itself
  task automatic expect_write(input int label, input logic [63:0] area_word,
                              input logic [63:0] proj_word, input string note, input logic first);
    int case_id = (scan_mode && first) ? CASE_SCAN_FIRST : current_case;
    area_write_addr.push_back(label);
    area_write_data.push_back(area_word);
    area_write_note.push_back(note);
    area_write_case.push_back(case_id);
    proj_write_addr.push_back(label);
    proj_write_data.push_back(proj_word);
    proj_write_note.push_back(note);
    proj_write_case.push_back(case_id);
    area_expect[label] = area_word;
    proj_expect[label] = proj_word;
  endtask

  task automatic expect_record(input int due, input logic [63:0] area_word,
                               input logic [63:0] proj_word, input string note);
    record_due.push_back(due);
    record_area.push_back(area_word);
    record_proj.push_back(proj_word);
    record_note.push_back(note);
    record_case.push_back(current_case);
  endtask

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  // Slot 0 of a command is driven at cycle start = cycle + 1. Slot k's
  // bank access takes place at the rising edge after falling edge
  // start + k + 1, its read data shows around falling edge start + k + 2,
  // and the source register holds its capture from falling edge start + 3.
  task automatic update(input int label, input logic first, input logic [12:0] area_step,
                        input logic [10:0] top_step, input logic [63:0] run);
    int          start = cycle + 1;
    logic [63:0] area_stored, area_source, proj_stored, proj_source;
    logic [63:0] area_word, proj_word;
    string       kind;
    string       note;

    seen_values(start + 2, start + 2, label, label, area_stored, area_source, proj_stored, proj_source);
    area_word = area_expected(area_stored, area_source, first, 1'b0, 1'b1, area_step, top_step);
    proj_word = proj_expected(proj_stored, proj_source, run, first, 1'b0, 1'b0);
    kind = first ? "first update" : "update";
    commands[current_case]++;
    note = $sformatf("%s at cycle %0d, stored {%s} {%s}, area step %0h top step %0h, run {%s}",
                     kind, start, describe_area(area_stored),
                     describe_proj(proj_stored), area_step, top_step, describe_proj(run));
    expect_write(label, area_word, proj_word, note, first);
    busy_until[label] = start + 3;

    slot(!first, 0, !first, label, 0, 0, 0, 1, 0);
    slot(1, 1, 0, label, first, 0, 0, 0, 0);
    drive_operands(1'b1, area_step, top_step, run);
  endtask

  task automatic merge(input int source_label, input int label, input logic has_run,
                       input logic [12:0] area_step, input logic [10:0] top_step,
                       input logic [63:0] run);
    int          start = cycle + 1;
    logic [63:0] area_stored, area_source, proj_stored, proj_source;
    logic [63:0] area_word, proj_word;
    string       kind;
    string       note;

    seen_values(start + 3, start + 2, label, source_label, area_stored, area_source,
                proj_stored, proj_source);
    area_word = area_expected(area_stored, area_source, 1'b0, 1'b1, has_run, area_step, top_step);
    proj_word = proj_expected(proj_stored, proj_source, run, 1'b0, 1'b1, !has_run);
    kind = has_run ? "with run" : "without run";
    commands[current_case]++;
    note = $sformatf("merge %s of %0d at cycle %0d, stored {%s} {%s}, source {%s} {%s}, area step %0h top step %0h, run {%s}",
                     kind, source_label, start,
                     describe_area(area_stored), describe_proj(proj_stored),
                     describe_area(area_source), describe_proj(proj_source),
                     area_step, top_step, describe_proj(run));
    expect_write(label, area_word, proj_word, note, 1'b0);
    expect_record(start + 3, area_source, proj_source, $sformatf("source of merge at cycle %0d", start));
    busy_until[label] = start + 4;
    busy_until[source_label] = (busy_until[source_label] > start + 2) ? busy_until[source_label] : start + 2;

    slot(1, 0, 1, source_label, 0, 0, 0, 1, 0);
    slot(1, 0, 1, label, 0, 0, 0, 0, 1);
    drive_operands(has_run, area_step, top_step, run);
    slot(1, 1, 0, label, 0, !has_run, 1, 0, 0);
  endtask

  // The capture of a read rides on the next cycle's controls, whatever
  // command starts in it
  task automatic read(input int label);
    int          start = cycle + 1;
    logic [63:0] area_stored, area_source, proj_stored, proj_source;

    commands[current_case]++;
    seen_values(start + 2, start + 2, label, label, area_stored, area_source, proj_stored, proj_source);
    expect_record(start + 3, area_stored, proj_stored, $sformatf("read of %0d at cycle %0d", label, start));
    busy_until[label] = (busy_until[label] > start + 2) ? busy_until[label] : start + 2;

    slot(1, 0, 1, label, 0, 0, 0, 0, 0);
    capture_pending = 1'b1;
  endtask

  // Both the bench's banks and the reference. A label that a command
  // still has to read or write waits for that access.
  task automatic preload(input int label, input logic [63:0] area_word, input logic [63:0] proj_word);
    while (cycle < busy_until[label]) idle(1);
    area_memory[label] = area_word;
    proj_memory[label] = proj_word;
    area_expect[label] = area_word;
    proj_expect[label] = proj_word;
  endtask

  task automatic settle();
    idle(4);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus values
  // --------------------------------------------------------------------------

  function automatic logic [63:0] area_word(input longint unsigned area, input longint unsigned runs,
                                           input longint unsigned top);
    return {top[19:0], runs[19:0], area[23:0]};
  endfunction

  // Near zero, near all ones, a single carry or uniform
  function automatic longint unsigned edge_value(input int field);
    longint unsigned limit = field_limit(field);
    int              width = (field == 0) ? 24 : 20;
    case ($urandom % 6)
      0: return $urandom % 4;
      1: return limit - ($urandom % 4);
      2: return limit - ($urandom % 9000);
      3: return (64'd1 << ($urandom % width)) - ($urandom % 2);
      default: return {$urandom, $urandom} & limit;
    endcase
  endfunction

  function automatic logic [63:0] random_area();
    return area_word(edge_value(0), edge_value(1), edge_value(2));
  endfunction

  function automatic logic [15:0] projection_value();
    case ($urandom % 8)
      0: return 16'h8000 + ($urandom % 3);
      1: return 16'h7FFF - ($urandom % 3);
      2: return 16'hFFFF + ($urandom % 3);
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [63:0] random_projection();
    return {projection_value(), projection_value(), projection_value(), projection_value()};
  endfunction

  function automatic logic [12:0] area_step_value();
    case ($urandom % 4)
      0: return 13'h1FFF;
      1: return $urandom % 3;
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [10:0] top_step_value();
    case ($urandom % 4)
      0: return 11'h7FF;
      1: return $urandom % 3;
      default: return $urandom;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  localparam int SUM_VALUES = 12;

  // Stored, source and increment values of one field: zero, small, one and
  // two below all ones, all ones, one below the largest increment's reach
  function automatic longint unsigned sum_value(input int field, input int index);
    longint unsigned limit = field_limit(field);
    case (index)
      0: return 0;
      1: return 1;
      2: return 2;
      3: return limit - 2;
      4: return limit - 1;
      5: return limit;
      6: return limit - 8191;
      7: return limit - 2047;
      8: return limit >> 1;
      9: return (limit >> 1) + 1;
      10: return limit - 1 - (limit >> 1);
      default: return {$urandom, $urandom} & limit;
    endcase
  endfunction

  function automatic logic [63:0] sum_word(input int index);
    return area_word(sum_value(0, index), sum_value(1, index), sum_value(2, index));
  endfunction

  localparam int STEP_VALUES = 6;

  function automatic logic [12:0] area_step_at(input int index);
    case (index)
      0: return 13'd0;
      1: return 13'd1;
      2: return 13'd2;
      3: return 13'd8190;
      4: return 13'd8191;
      default: return 13'd4096;
    endcase
  endfunction

  function automatic logic [10:0] top_step_at(input int index);
    case (index)
      0: return 11'd0;
      1: return 11'd1;
      2: return 11'd2;
      3: return 11'd2046;
      4: return 11'd2047;
      default: return 11'd1024;
    endcase
  endfunction

  // Case 1: saturating sums by update, merge without and with a run
  task automatic sum_cases();
    current_case = CASE_SUMS;

    for (int stored = 0; stored < SUM_VALUES; stored++) begin
      for (int step = 0; step < STEP_VALUES; step++) begin
        preload(3, sum_word(stored), random_projection());
        update(3, 1'b0, area_step_at(step), top_step_at(step), random_projection());
      end
    end
    settle();

    for (int stored = 0; stored < SUM_VALUES; stored++) begin
      for (int source = 0; source < SUM_VALUES; source++) begin
        preload(4, sum_word(stored), random_projection());
        preload(5, sum_word(source), random_projection());
        merge(5, 4, 1'b0, $urandom, $urandom, random_projection());
      end
    end
    settle();

    for (int stored = 0; stored < SUM_VALUES; stored++) begin
      for (int source = 0; source < SUM_VALUES; source++) begin
        for (int step = 0; step < STEP_VALUES; step++) begin
          preload(6, sum_word(stored), random_projection());
          preload(7, sum_word(source), random_projection());
          merge(7, 6, 1'b1, area_step_at(step), top_step_at(step), random_projection());
        end
      end
    end
    settle();

    // Carry into every bit: 2^k - 1 plus one, from the stored value, from
    // the source and from the increment, and 2^k plus 2^k
    for (int k = 0; k <= 24; k++) begin
      longint unsigned ones = (64'd1 << k) - 1;
      longint unsigned power = 64'd1 << ((k < 24) ? k : 23);
      longint unsigned narrow = (64'd1 << ((k < 20) ? k : 20)) - 1;
      longint unsigned narrow_power = 64'd1 << ((k < 20) ? k : 19);

      preload(8, area_word(ones, narrow, narrow), random_projection());
      update(8, 1'b0, 13'd1, 11'd1, random_projection());

      preload(8, area_word(ones, narrow, narrow), random_projection());
      preload(9, area_word(1, 1, 1), random_projection());
      merge(9, 8, 1'b0, 0, 0, random_projection());

      preload(8, area_word(1, 1, 1), random_projection());
      preload(9, area_word(ones, narrow, narrow), random_projection());
      merge(9, 8, 1'b0, 0, 0, random_projection());

      preload(8, area_word(0, 0, 0), random_projection());
      preload(9, area_word(ones, narrow, narrow), random_projection());
      merge(9, 8, 1'b1, 13'd1, 11'd1, random_projection());

      preload(8, area_word(power, narrow_power, narrow_power), random_projection());
      preload(9, area_word(power, narrow_power, narrow_power), random_projection());
      merge(9, 8, 1'b0, 0, 0, random_projection());

      preload(8, area_word(ones, narrow, narrow), random_projection());
      preload(9, area_word(ones, narrow, narrow), random_projection());
      merge(9, 8, 1'b1, 13'h1FFF, 11'h7FF, random_projection());
    end
    settle();
  endtask

  // Case 2: first update over a stale record. The first command after
  // reset meets the macro's unknown output register. A read just before
  // leaves the stale record itself on the read data.
  task automatic stale_cases();
    current_case = CASE_STALE;
    preload(10, '1, '1);
    update(10, 1'b1, 13'd5, 11'd3, random_projection());
    settle();

    for (int trial = 0; trial < 64; trial++) begin
      int label = 16 + trial;
      case (trial % 3)
        0: preload(label, '1, '1);
        1: preload(label, random_area(), random_projection());
        default: preload(label, area_word(0, 0, 0), 64'h8000_7FFF_8000_7FFF);
      endcase
      read(label);
      update(label, 1'b1, area_step_value(), top_step_value(), random_projection());
      if (trial % 4 == 0) update(label, 1'b0, area_step_value(), top_step_value(), random_projection());
      if (trial % 2 == 0) idle(1);
    end
    settle();
  endtask

  // Case 3: every pair of commands on one label with no idle cycle
  task automatic back_to_back_cases();
    current_case = CASE_BACK;
    for (int trial = 0; trial < 48; trial++) begin
      int label = 100 + trial % 4;
      int other = 110 + trial % 4;
      preload(label, random_area(), random_projection());
      preload(other, random_area(), random_projection());
      for (int first_kind = 0; first_kind < 4; first_kind++) begin
        for (int second_kind = 0; second_kind < 4; second_kind++) begin
          for (int position = 0; position < 2; position++) begin
            int kind = position ? second_kind : first_kind;
            case (kind)
              0: update(label, 1'b0, area_step_value(), top_step_value(), random_projection());
              1: merge(other, label, 1'b1, area_step_value(), top_step_value(), random_projection());
              2: merge(label, other, $urandom % 2, area_step_value(), top_step_value(), random_projection());
              default: read(label);
            endcase
          end
        end
      end
      update(label, 1'b1, area_step_value(), top_step_value(), random_projection());
      update(label, 1'b1, area_step_value(), top_step_value(), random_projection());
      merge(label, other, 1'b0, 0, 0, random_projection());
      read(other);
      read(label);
    end
    settle();
  endtask

  // Case 4: projection fields at the signed limits, equal and random
  localparam int LIMIT_VALUES = 9;

  function automatic logic [15:0] limit_value(input int index);
    case (index)
      0: return 16'h8000;
      1: return 16'h8001;
      2: return 16'hFFFF;
      3: return 16'h0000;
      4: return 16'h0001;
      5: return 16'h7FFE;
      6: return 16'h7FFF;
      7: return 16'h1234;
      default: return $urandom;
    endcase
  endfunction

  // Fields 0 and 1 take the pair as given, fields 2 and 3 swapped
  function automatic logic [63:0] limit_word(input int index, input int other);
    logic [15:0] value = limit_value(index);
    logic [15:0] swapped = limit_value(other);
    return {swapped, swapped, value, value};
  endfunction

  task automatic limit_cases();
    current_case = CASE_LIMITS;
    for (int stored = 0; stored < LIMIT_VALUES; stored++) begin
      for (int run = 0; run < LIMIT_VALUES; run++) begin
        preload(20, random_area(), limit_word(stored, run));
        update(20, 1'b0, 0, 0, limit_word(run, stored));
        update(21, 1'b1, 0, 0, limit_word(run, stored));
        preload(22, random_area(), limit_word(stored, run));
        preload(23, random_area(), limit_word(run, stored));
        merge(23, 22, 1'b0, 0, 0, random_projection());
      end
    end
    settle();

    for (int stored = 0; stored < LIMIT_VALUES; stored++) begin
      for (int source = 0; source < LIMIT_VALUES; source++) begin
        for (int run = 0; run < LIMIT_VALUES; run++) begin
          preload(24, random_area(), limit_word(stored, source));
          preload(25, random_area(), limit_word(source, run));
          merge(25, 24, 1'b1, 0, 0, limit_word(run, stored));
        end
      end
    end
    settle();
  endtask

  // Case 5: random commands on a few labels, so that one label often
  // follows itself, and now and then on any label
  task automatic random_cases(input int count, input int case_id);
    int pool [6];
    current_case = case_id;
    for (int i = 0; i < 6; i++) pool[i] = 200 + 7 * i;

    for (int command = 0; command < count; command++) begin
      int label  = ($urandom % 8 == 0) ? $urandom % 256 : pool[$urandom % 6];
      int source = ($urandom % 8 == 0) ? $urandom % 256 : pool[$urandom % 6];
      int choice = $urandom % 100;

      if (command % 250 == 0) begin
        settle();
        for (int i = 0; i < 6; i++) preload(pool[i], random_area(), random_projection());
      end
      if (source == label) source = (label + 1) % 256;

      if (choice < 15) update(label, 1'b1, area_step_value(), top_step_value(), random_projection());
      else if (choice < 55) update(label, 1'b0, area_step_value(), top_step_value(), random_projection());
      else if (choice < 75) merge(source, label, 1'b1, area_step_value(), top_step_value(), random_projection());
      else if (choice < 85) merge(source, label, 1'b0, 0, 0, random_projection());
      else read(label);

      if ($urandom % 4 == 0) idle(1 + $urandom % 3);
    end
    settle();
  endtask

  // Case 6: scan mode, with the raw read data unknown and then garbage
  task automatic scan_cases();
    current_case = CASE_SCAN;
    for (int pass = 0; pass < 2; pass++) begin
      scan_read_unknown = (pass == 0);
      scan_mode = 1'b1;
      idle(2);

      for (int stored = 0; stored < SUM_VALUES; stored++) begin
        for (int source = 0; source < SUM_VALUES; source += 3) begin
          plan_bypass(sum_word(stored), 'x, limit_word(stored % LIMIT_VALUES, source % LIMIT_VALUES), 'x);
          update(30, 1'b0, area_step_at(source % STEP_VALUES), top_step_at(source % STEP_VALUES),
                 limit_word(source % LIMIT_VALUES, stored % LIMIT_VALUES));
          plan_bypass(sum_word(stored), sum_word(source), limit_word(stored % LIMIT_VALUES, 0),
                      limit_word(source % LIMIT_VALUES, 8));
          merge(31, 30, 1'b1, area_step_at(stored % STEP_VALUES), top_step_at(stored % STEP_VALUES),
                limit_word(source % LIMIT_VALUES, stored % LIMIT_VALUES));
          plan_bypass(sum_word(stored), sum_word(source), limit_word(stored % LIMIT_VALUES, 2),
                      limit_word(source % LIMIT_VALUES, 6));
          merge(31, 30, 1'b0, 0, 0, random_projection());
          plan_bypass(sum_word(stored), sum_word(stored), limit_word(stored % LIMIT_VALUES, 4),
                      limit_word(stored % LIMIT_VALUES, 4));
          update(32, 1'b1, area_step_at(source % STEP_VALUES), top_step_at(source % STEP_VALUES),
                 limit_word(source % LIMIT_VALUES, stored % LIMIT_VALUES));
        end
      end
      random_cases(SCAN_COMMANDS / 2, CASE_SCAN);

      scan_mode = 1'b0;
      idle(2);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  int seed = 1;
  int total_checks = 0;
  int total_failures = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("LANE seed %0d", seed);
    void'($urandom(seed));
    for (int i = 0; i < 256; i++) begin
      area_memory[i] = random64();
      proj_memory[i] = random64();
      area_expect[i] = area_memory[i];
      proj_expect[i] = proj_memory[i];
    end
    for (int i = 0; i < RING; i++) begin
      area_ring[i] = random64();
      proj_ring[i] = random64();
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    stale_cases();
    sum_cases();
    back_to_back_cases();
    limit_cases();
    random_cases(RANDOM_COMMANDS, CASE_RANDOM);
    scan_cases();
    settle();

    // Every expected write and record must have been seen
    judge(CASE_PINS, area_write_addr.size() == 0 && proj_write_addr.size() == 0,
          $sformatf("%0d area and %0d projection writes never came", area_write_addr.size(),
                    proj_write_addr.size()));
    judge(CASE_RECORDS, record_due.size() == 0,
          $sformatf("%0d records never compared", record_due.size()));

    for (int i = 0; i < CASES; i++) begin
      if (commands[i] > 0)
        $display("LANE CASE %s: %0d commands, %0d checks, %0d failed", case_names[i], commands[i],
                 checks[i], failures[i]);
      else
        $display("LANE CASE %s: %0d checks, %0d failed", case_names[i], checks[i], failures[i]);
      total_checks += checks[i];
      total_failures += failures[i];
      if (checks[i] == 0) begin
        $display("LANE FAIL case %s made no check", case_names[i]);
        total_failures++;
      end
    end
    $display("FIGURE cycles %0d", cycle);

    if (total_failures == 0) begin
      $display("LANES PASS %0d checks", total_checks);
      $finish;
    end else begin
      $display("LANES FAIL %0d of %0d checks", total_failures, total_checks);
      $fatal(1, "lane bench failed");
    end
  end

endmodule
