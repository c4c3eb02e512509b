// =============================================================================
// tb_decode.sv -- unit testbench of the length decoders
// =============================================================================

`timescale 1ns / 1ps

module tb_decode;
  import lpd_pkg::*;

  localparam int STATUS_KNOWN   = 0;
  localparam int STATUS_BAD     = 1;
  localparam int STATUS_UNKNOWN = 2;

  typedef logic [7:0] line_t [LINE_BYTES];

  typedef struct {
    line_t data;
    int    mode;
    int    limit;
    int    captured;
    string source;
    bit    chained;
    int    entry;
    longint unsigned vector;
    bit    spill_valid;
    int    spill;
  } job_t;

  // ---------------------------------------------------------------------------
  // Clock and design
  // ---------------------------------------------------------------------------

  logic                       clk = 1'b0;
  logic                       reset;
  logic                       f0_valid;
  logic                       f0_half;
  logic [LINE_BITS-1:0]       f0_data;
  logic [1:0]                 f0_mode;
  logic [3:0]                 f0_prefix_limit;
  logic                       f3_valid;
  logic [LINE_BYTES-1:0][3:0] f3_length;
  logic [LINE_BYTES-1:0]      f3_bad;
  logic [LINE_BYTES-1:0]      f3_unknown;

  always #0.4545 clk = !clk;

  lpd_decode_array u_decode (
    .clk             (clk),
    .reset           (reset),
    .scan_enable     (1'b0),
    .f0_valid        (f0_valid),
    .f0_half         (f0_half),
    .f0_data         (f0_data),
    .f0_mode         (f0_mode),
    .f0_prefix_limit (f0_prefix_limit),
    .f3_valid        (f3_valid),
    .f3_length       (f3_length),
    .f3_bad          (f3_bad),
    .f3_unknown      (f3_unknown)
  );

  // ---------------------------------------------------------------------------
  // Opcode tables
  // ---------------------------------------------------------------------------

  // Maps in file order: one-byte, 0F, 0F38, 0F3A
  string table_code [4][256];

  function automatic void read_tables(string path);
    int    handle;
    int    grid;
    int    filled;
    string text;
    string cells [$];

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open opcode tables %s", path);
    end
    grid   = -1;
    filled = 0;
    while ($fgets(text, handle) > 0) begin
      if (text.len() >= 5 && text.substr(0, 4) == "hi/lo") begin
        grid   = grid + 1;
        filled = 0;
        continue;
      end
      if (grid < 0 || grid > 3 || text.len() < 3 || text.getc(1) != "x" || text.getc(2) != " ") begin
        continue;
      end
      split_words(text, cells);
      if (cells.size() != 17 || cells[0].len() != 2) begin
        $fatal(1, "malformed table row: %s", text);
      end
      for (int column = 0; column < 16; column++) begin
        table_code[grid][filled] = cells[column + 1];
        filled++;
      end
    end
    $fclose(handle);
    if (grid != 3 || filled != 256) begin
      $fatal(1, "expected four complete opcode grids in %s", path);
    end
  endfunction

  function automatic void split_words(string text, ref string words [$]);
    string word;

    words.delete();
    word = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == " " || text.getc(i) == "\t" || text.getc(i) == "\n" || text.getc(i) == "\r") begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(text.getc(i))};
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  // Sequential decode of one window, rule by rule. Bytes past the line end
  // read as zero, and the verdict decides whether they mattered.
  function automatic void reference(input line_t data, input int mode, input int limit_raw,
                                    input int offset, output int status, output int length);
    logic [7:0] window [22];
    bit         mode64;
    int         limit;
    int         run;
    int         legacy_count;
    bit         operand_prefix;
    bit         address_prefix;
    bit         rex_w;
    int         operand_size;
    int         address_size;
    int         z;
    int         last;
    int         position;
    int         map;
    int         opcode;
    bit         map_invalid;
    string      code;
    logic [7:0] byte_value;
    logic [7:0] modrm;
    logic [7:0] sib;
    int         displacement;
    int         immediate;
    bit         reg_low;

    for (int i = 0; i < 22; i++) begin
      window[i] = (offset + i < LINE_BYTES) ? data[offset + i] : 8'h00;
    end
    mode64 = (mode >= 2);
    limit  = (limit_raw > 14) ? 14 : limit_raw;

    // Rule 1: prefix run
    run            = 0;
    legacy_count   = 0;
    operand_prefix = 0;
    address_prefix = 0;
    while (run < 15 && offset + run < LINE_BYTES) begin
      byte_value = window[run];
      if (byte_value inside {8'hF0, 8'hF2, 8'hF3, 8'h2E, 8'h36, 8'h3E, 8'h26, 8'h64, 8'h65, 8'h66, 8'h67}) begin
        legacy_count++;
        operand_prefix |= (byte_value == 8'h66);
        address_prefix |= (byte_value == 8'h67);
      end else if (!(mode64 && byte_value[7:4] == 4'h4)) begin
        break;
      end
      run++;
    end
    rex_w = mode64 && run > 0 && window[run - 1][7:3] == 5'b01001;

    // Rule 2: sizes
    if (mode == 0) begin
      operand_size = operand_prefix ? 32 : 16;
      address_size = address_prefix ? 32 : 16;
    end else if (mode == 1) begin
      operand_size = operand_prefix ? 16 : 32;
      address_size = address_prefix ? 16 : 32;
    end else begin
      operand_size = rex_w ? 64 : (operand_prefix ? 16 : 32);
      address_size = address_prefix ? 32 : 64;
    end
    z = (operand_size == 16) ? 2 : 4;

    // Rule 3: opcode and map
    last        = run;
    position    = run + 1;
    map         = 0;
    opcode      = window[run];
    map_invalid = 0;
    code        = "";
    if (run < 15) begin
      if (window[run] == 8'h0F) begin
        last = run + 1;
        if (window[run + 1] == 8'h38 || window[run + 1] == 8'h3A) begin
          map      = (window[run + 1] == 8'h38) ? 2 : 3;
          opcode   = window[run + 2];
          last     = run + 2;
          position = run + 3;
        end else begin
          map      = 1;
          opcode   = window[run + 1];
          position = run + 2;
        end
      end else if (window[run] inside {8'hC4, 8'hC5, 8'h62}) begin
        int width;
        int number;
        bit extended;

        if (!mode64) begin
          last = run + 1;
        end
        if (mode64 || window[run + 1][7:6] == 2'b11) begin
          extended = (window[run] == 8'h62);
          width    = (window[run] == 8'hC5) ? 2 : (extended ? 4 : 3);
          number   = (window[run] == 8'hC5) ? 1 : (extended ? int'(window[run + 1][2:0]) : int'(window[run + 1][4:0]));
          opcode   = window[run + width];
          last     = run + width;
          position = run + width + 1;
          if (extended) begin
            map_invalid = !(number inside {1, 2, 3, 5, 6});
          end else begin
            map_invalid = !(number inside {1, 2, 3});
          end
          if (!extended && number == 1 && opcode == 8'h77) begin
            code = ".";
          end else if (number == 3 || (number == 1 && opcode inside {8'h70, 8'h71, 8'h72, 8'h73, 8'hC2, 8'hC4, 8'hC5, 8'hC6})) begin
            code = "M+i";
          end else begin
            code = "M";
          end
        end
      end
      if (code == "") begin
        code = table_code[map][opcode];
      end
      if (code == "X" || code == "P") begin
        $fatal(1, "table code %s reached as an opcode", code);
      end
    end

    // Rule 4: ModRM, SIB and displacement
    displacement = 0;
    reg_low      = 0;
    if (run < 15 && (code.getc(0) == "M" || code.getc(0) == "R")) begin
      modrm    = window[position];
      last     = (position > last) ? position : last;
      reg_low  = (modrm[5:3] < 2);
      position = position + 1;
      if (code != "R" && modrm[7:6] != 2'b11) begin
        if (address_size == 16) begin
          if ((modrm[7:6] == 2'b00 && modrm[2:0] == 3'd6) || modrm[7:6] == 2'b10) begin
            displacement = 2;
          end else if (modrm[7:6] == 2'b01) begin
            displacement = 1;
          end
        end else begin
          if (modrm[2:0] == 3'd4) begin
            sib      = window[position];
            last     = (position > last) ? position : last;
            position = position + 1;
            if (modrm[7:6] == 2'b00 && sib[2:0] == 3'd5) begin
              displacement = 4;
            end
          end
          if ((modrm[7:6] == 2'b00 && modrm[2:0] == 3'd5) || modrm[7:6] == 2'b10) begin
            displacement = 4;
          end else if (modrm[7:6] == 2'b01) begin
            displacement = 1;
          end
        end
      end
    end

    // Rule 5: immediate
    case (code)
      "i", "M+i": immediate = 1;
      "w":        immediate = 2;
      "z", "M+z": immediate = z;
      "M+i?":     immediate = reg_low ? 1 : 0;
      "M+z?":     immediate = reg_low ? z : 0;
      "v":        immediate = operand_size / 8;
      "a":        immediate = address_size / 8;
      "e":        immediate = 3;
      "p":        immediate = z + 2;
      "j":        immediate = mode64 ? 4 : z;
      default:    immediate = 0;
    endcase

    // Rules 6 and 7
    length = position + displacement + immediate;
    if (legacy_count > limit) begin
      status = STATUS_BAD;
    end else if (offset + ((last < 14) ? last : 14) >= LINE_BYTES) begin
      status = STATUS_UNKNOWN;
    end else if (run == 15 || map_invalid || length > 15) begin
      status = STATUS_BAD;
    end else begin
      status = STATUS_KNOWN;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Line sources
  // ---------------------------------------------------------------------------

  // Bytes that steer the decode are drawn far more often than at random.
  logic [7:0] interesting [51] = '{
    8'hF0, 8'hF2, 8'hF3, 8'h2E, 8'h36, 8'h3E, 8'h26, 8'h64, 8'h65, 8'h66, 8'h67,
    8'h40, 8'h48, 8'h4F, 8'h0F, 8'h38, 8'h3A, 8'hC4, 8'hC5, 8'h62, 8'h77,
    8'hF6, 8'hF7, 8'hE8, 8'hE9, 8'h9A, 8'hEA, 8'hA0, 8'hA3, 8'hB8, 8'hBF,
    8'hC2, 8'hC8, 8'hCA, 8'h70, 8'h73, 8'h80, 8'h8F, 8'h20, 8'h25, 8'h04,
    8'h05, 8'h44, 8'h84, 8'h85, 8'h06, 8'hE1, 8'hF1, 8'hFF, 8'h00, 8'hBA
  };

  function automatic logic [7:0] random_byte();
    int pick;

    pick = $urandom_range(0, 99);
    if (pick < 45) begin
      return interesting[$urandom_range(0, 50)];
    end
    return 8'($urandom());
  endfunction

  function automatic line_t random_line();
    line_t data;

    for (int i = 0; i < LINE_BYTES; i++) begin
      data[i] = random_byte();
    end
    return data;
  endfunction

  function automatic int parse_hex(string text, ref logic [7:0] bytes [$]);
    bytes.delete();
    for (int i = 0; i + 1 < text.len(); i += 2) begin
      int value;

      if ($sscanf(text.substr(i, i + 1), "%h", value) != 1) begin
        return 0;
      end
      bytes.push_back(8'(value));
    end
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Driver and checker
  // ---------------------------------------------------------------------------

  job_t queue [$];
  job_t pending [$];
  int   edge_count;
  int   errors;
  int   lines_checked;
  int   decodes_checked;
  int   outcome_count [3];
  logic reset_seen;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    reset_seen <= reset;
  end

  task automatic check_line(job_t job);
    for (int o = 0; o < LINE_BYTES; o++) begin
      int status;
      int length;
      int seen;

      reference(job.data, job.mode, job.limit, o, status, length);
      // The outcomes are exclusive, so both flags together are an error
      if ($isunknown({f3_bad[o], f3_unknown[o]}) || (f3_bad[o] && f3_unknown[o])) begin
        seen = -1;
      end else if (f3_bad[o]) begin
        seen = STATUS_BAD;
      end else if (f3_unknown[o]) begin
        seen = STATUS_UNKNOWN;
      end else begin
        seen = STATUS_KNOWN;
      end
      outcome_count[status]++;
      decodes_checked++;
      if (seen != status || (status == STATUS_KNOWN && f3_length[o] !== 4'(length))) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH %s mode %0d limit %0d offset %0d: expected status %0d length %0d, got bad %b unknown %b length %0d",
                   job.source, job.mode, job.limit, o, status, length, f3_bad[o], f3_unknown[o], f3_length[o]);
          $write("  window");
          for (int i = 0; i < 15 && o + i < LINE_BYTES; i++) begin
            $write(" %02x", job.data[o + i]);
          end
          $write("\n");
        end
      end
    end
    if (job.chained) begin
      check_chain(job);
    end
    lines_checked++;
  endtask

  // Walks the start chain over the design's lengths and flags
  task automatic check_chain(job_t job);
    longint unsigned vector;
    bit              spill_valid;
    int              spill;
    int              start;

    vector      = 0;
    spill_valid = 0;
    spill       = 0;
    start       = job.entry;
    forever begin
      vector[start] = 1'b1;
      if (f3_bad[start] || f3_unknown[start]) begin
        break;
      end
      if (start + f3_length[start] >= LINE_BYTES) begin
        spill_valid = 1;
        spill       = start + f3_length[start] - LINE_BYTES;
        break;
      end
      start = start + f3_length[start];
    end
    if (vector != job.vector || spill_valid != job.spill_valid || (spill_valid && spill != job.spill)) begin
      errors++;
      $display("CHAIN %s: vector %016x spill %0d/%0d, expected %016x spill %0d/%0d",
               job.source, vector, spill_valid, spill, job.vector, job.spill_valid, job.spill);
    end
  endtask

  // Outputs are sampled on the falling edge, and inputs change there too.
  always @(negedge clk) begin
    if (reset_seen !== 1'b0) begin
      if (f3_valid !== 1'b0) begin
        errors++;
        $display("ERROR f3_valid is %b during reset", f3_valid);
      end
    end else if (f3_valid === 1'b1) begin
      if (pending.size() == 0) begin
        errors++;
        $display("ERROR f3_valid with no line in flight at edge %0d", edge_count);
      end else begin
        job_t job;

        job = pending.pop_front();
        if (edge_count - job.captured != F3_LATENCY) begin
          errors++;
          $display("ERROR %s: f3_valid %0d edges after capture, expected %0d",
                   job.source, edge_count - job.captured, F3_LATENCY);
        end
        check_line(job);
      end
    end else if (f3_valid !== 1'b0) begin
      errors++;
      $display("ERROR f3_valid is %b at edge %0d", f3_valid, edge_count);
    end
  end

  task automatic idle();
    f0_valid        = 1'b0;
    f0_half         = 1'b0;
    f0_data         = {LINE_BITS{1'bx}};
    f0_mode         = 2'bxx;
    f0_prefix_limit = 4'bxxxx;
    @(negedge clk);
  endtask

  // One line through F0, in one or two cycles
  task automatic send(job_t job);
    for (int pass = 0; pass < LINE_BEATS; pass++) begin
      f0_valid        = 1'b1;
      f0_half         = pass[0];
      f0_mode         = 2'(job.mode);
      f0_prefix_limit = 4'(job.limit);
      for (int i = 0; i < LINE_BYTES; i++) begin
        f0_data[8*i +: 8] = job.data[i];
      end
      if (pass == 0) begin
        job.captured = edge_count;
        pending.push_back(job);
      end
      @(negedge clk);
    end
  endtask

  task automatic drain();
    for (int i = 0; i < F3_LATENCY + 2; i++) begin
      idle();
    end
    if (pending.size() != 0) begin
      errors++;
      $display("ERROR %0d lines never left F3", pending.size());
      pending.delete();
    end
  endtask

  task automatic run_queue(int gap_percent);
    while (queue.size() > 0) begin
      send(queue.pop_front());
      if ($urandom_range(0, 99) < gap_percent) begin
        idle();
      end
    end
    drain();
  endtask

  function automatic job_t make_job(line_t data, int mode, int limit, string source);
    job_t job;

    job.data     = data;
    job.mode     = mode;
    job.limit    = limit;
    job.captured = 0;
    job.source   = source;
    job.chained  = 0;
    return job;
  endfunction

  // ---------------------------------------------------------------------------
  // Directed lines
  // ---------------------------------------------------------------------------

  // Each case is placed at several offsets, the last of them where its window
  // runs past the line end.
  task automatic directed();
    string cases [$];
    logic [7:0] bytes [$];

    cases = '{
      "90", "0F05", "0F3801C0", "0F3A0FC108", "0F0FC1B4", "C5F877", "C4E17D77",
      "C4E27D18C0", "C4E37D18C001", "C4E07D10C0", "C4E47D10C0", "62F17C4810C0",
      "62F37C480FC101", "62F47C4810C0", "62F57C4810C0", "62F77C4810C0", "62F17C4877C0",
      "8B042578563412", "8B442408", "8B842400010000", "8B0578563412",
      "F6C101", "F6D1", "F7C178563412", "F7D1", "E878563412", "66E87856", "0F8478563412",
      "660F847856", "9A785634121234", "EA78563412", "A178563412", "67A17856",
      "48B8EFCDAB8967452301", "66B83412", "B878563412", "C8123456", "C21234",
      "0F20C0", "0F2504", "62C0", "C4C0", "C5C0", "6204", "4890", "4866B878563412",
      "6648B8EFCDAB8967452301", "48669090", "F3F3F3F3F3F3F3F3F3F3F3F3F3F390",
      "F3F3F3F3F3F3F3F3F3F3F3F3F3F3F390", "4040404040404040404040404090",
      "66666666666666666666666666666666", "678B00", "678B4000", "678B800000",
      "8B00", "8B4000", "8B8000000000", "8B0600", "8B0424", "8B0425", "8B4C2408",
      "0FB8C0", "D6", "0F0B", "0FA4C001", "0FBAE001", "0FC7C8",
      "F3F3F3F3F3F3F3F3F3F3F3F3F3F38B", "2E2E2E2E2E2E2E2E2E2E2E2E2E0F", "6767676767676767676767678B04",
      "F2F2F2F2F2F2F2F2F2F2F2F2F2C4", "3E3E3E3E3E3E3E3E3E3E3E3E3E3E", "66666666666666666666666666B8"
    };

    foreach (cases[c]) begin
      if (!parse_hex(cases[c], bytes)) begin
        $fatal(1, "bad directed case %s", cases[c]);
      end
      for (int mode = 0; mode < 4; mode++) begin
        for (int place = 0; place < 6; place++) begin
          line_t data;
          int    start;

          data  = random_line();
          // Offsets 49 and 50 straddle the first window that reaches past the line end
          case (place)
            3:       start = LINE_BYTES - 1 - $urandom_range(0, 13);
            4:       start = LINE_BYTES - WINDOW_BYTES;
            5:       start = LINE_BYTES - WINDOW_BYTES + 1;
            default: start = $urandom_range(0, 49);
          endcase
          for (int i = 0; i < bytes.size() && start + i < LINE_BYTES; i++) begin
            data[start + i] = bytes[i];
          end
          queue.push_back(make_job(data, mode, (place == 1) ? $urandom_range(0, 15) : 14,
                                   $sformatf("directed %s", cases[c])));
        end
      end
    end
    run_queue(30);
  endtask

  // ---------------------------------------------------------------------------
  // Corpus
  // ---------------------------------------------------------------------------

  // MODE LEN HEX: the first instruction of the 15 bytes has length LEN, or
  // is rejected where LEN is not 1 to 15.
  task automatic corpus_lengths(string path);
    int         handle;
    string      text;
    int         mode;
    int         expected;
    string      hex;
    int         entries;
    int         failures;
    logic [7:0] bytes [$];

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open corpus %s", path);
    end
    entries  = 0;
    failures = 0;
    while ($fgets(text, handle) > 0) begin
      if (text.len() == 0 || text.getc(0) == "#" || text.getc(0) == "\n") begin
        continue;
      end
      if ($sscanf(text, "%d %d %s", mode, expected, hex) != 3 || !parse_hex(hex, bytes) || bytes.size() != 15) begin
        $fatal(1, "unparsed corpus line: %s", text);
      end
      for (int start = 0; start < 50; start += 49) begin
        line_t data;
        int    status;
        int    length;

        data = random_line();
        for (int i = 0; i < 15; i++) begin
          data[start + i] = bytes[i];
        end

        // The model must agree with the corpus before it judges the design
        reference(data, mode, 14, start, status, length);
        if ((expected >= 1 && expected <= 15) ? (status != STATUS_KNOWN || length != expected) : (status == STATUS_KNOWN)) begin
          failures++;
          if (failures <= 10) begin
            $display("CORPUS model disagrees: %s", text);
          end
        end
        queue.push_back(make_job(data, mode, 14, $sformatf("corpus %s", hex)));
      end
      entries++;
    end
    $fclose(handle);
    if (entries == 0) begin
      $fatal(1, "corpus %s is empty", path);
    end
    errors += failures;
    $display("corpus %s: %0d entries, %0d model disagreements", path, entries, failures);
    run_queue(10);
  endtask

  // MODE ENTRY LINE VECTOR SPILL_VALID SPILL, the chain from the entry
  task automatic corpus_lines(string path);
    int              handle;
    string           text;
    int              mode;
    int              entry;
    string           hex;
    longint unsigned vector;
    int              spill_valid;
    int              spill;
    int              entries;
    logic [7:0]      bytes [$];
    line_t           data;
    job_t            job;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open corpus %s", path);
    end
    entries = 0;
    while ($fgets(text, handle) > 0) begin
      if (text.len() == 0 || text.getc(0) == "#" || text.getc(0) == "\n") begin
        continue;
      end
      if ($sscanf(text, "%d %d %s %h %d %d", mode, entry, hex, vector, spill_valid, spill) != 6
          || !parse_hex(hex, bytes) || bytes.size() != LINE_BYTES) begin
        $fatal(1, "unparsed corpus line: %s", text);
      end
      // The line is written as one number, byte 63 first
      for (int i = 0; i < LINE_BYTES; i++) begin
        data[i] = bytes[LINE_BYTES - 1 - i];
      end
      job             = make_job(data, mode, 14, $sformatf("line %0d", entries + 1));
      job.chained     = 1;
      job.entry       = entry;
      job.vector      = vector;
      job.spill_valid = spill_valid[0];
      job.spill       = spill;
      queue.push_back(job);
      entries++;
    end
    $fclose(handle);
    if (entries == 0) begin
      $fatal(1, "corpus %s is empty", path);
    end
    $display("corpus %s: %0d lines", path, entries);
    run_queue(10);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    string tables;
    string lengths;
    string lines;
    int    random_lines;

    if (!$value$plusargs("tables=%s", tables)) begin
      tables = "doc/opcode_tables.rst";
    end
    if (!$value$plusargs("random=%d", random_lines)) begin
      random_lines = 2000;
    end
    read_tables(tables);

    errors          = 0;
    lines_checked   = 0;
    decodes_checked = 0;
    edge_count      = 0;
    reset           = 1'b1;
    idle();
    repeat (4) idle();
    reset = 1'b0;

    // Directed cases in every mode
    directed();

    // Random lines, back to back and with gaps
    for (int i = 0; i < random_lines; i++) begin
      queue.push_back(make_job(random_line(), $urandom_range(0, 3), $urandom_range(0, 15), "random"));
    end
    run_queue(20);

    // Reset with lines in flight drops them
    for (int i = 0; i < 3; i++) begin
      send(make_job(random_line(), 2, 14, "dropped"));
    end
    reset = 1'b1;
    @(posedge clk);
    pending.delete();
    @(negedge clk);
    repeat (RESET_MIN_CYCLES) idle();
    reset = 1'b0;
    queue.push_back(make_job(random_line(), 1, 14, "after reset"));
    run_queue(0);

    // Corpus
    if ($value$plusargs("lengths=%s", lengths)) begin
      corpus_lengths(lengths);
    end
    if ($value$plusargs("lines=%s", lines)) begin
      corpus_lines(lines);
    end

    $display("checked %0d lines, %0d decodes: %0d known, %0d bad, %0d unknown",
             lines_checked, decodes_checked, outcome_count[STATUS_KNOWN],
             outcome_count[STATUS_BAD], outcome_count[STATUS_UNKNOWN]);
    if (errors != 0 || lines_checked == 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS offsets_per_cycle %0d", OFFSETS_PER_CYCLE);
    $finish;
  end

endmodule
