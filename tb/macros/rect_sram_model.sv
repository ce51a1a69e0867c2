// Kit SRAM model with fault injection

module rect_sram_model #(
  parameter int WORDS = 256,
  parameter int WIDTH = 32,
  parameter int ADDRESS_WIDTH = 8
) (
  input  wire A_CLK,
  input  wire A_MEN,
  input  wire A_WEN,
  input  wire A_REN,
  input  wire [ADDRESS_WIDTH-1:0] A_ADDR,
  input  wire [WIDTH-1:0] A_DIN,
  input  wire A_DLY,
  output wire [WIDTH-1:0] A_DOUT,
  input  wire [WIDTH-1:0] A_BM,
  input  wire A_BIST_CLK,
  input  wire A_BIST_EN,
  input  wire A_BIST_MEN,
  input  wire A_BIST_WEN,
  input  wire A_BIST_REN,
  input  wire [ADDRESS_WIDTH-1:0] A_BIST_ADDR,
  input  wire [WIDTH-1:0] A_BIST_DIN,
  input  wire [WIDTH-1:0] A_BIST_BM
);

  // Import the reports, which Icarus cannot write through the package prefix
  import rect_sram_monitor_pkg::macro_name;
  import rect_sram_monitor_pkg::planted_class;
  import rect_sram_monitor_pkg::planted_subtype;

  // Number the fault subtypes by class
  localparam int NO_FAULT = -1;
  localparam int SAF0 = 0;
  localparam int SAF1 = 1;
  localparam int TFUP = 2;
  localparam int TFDOWN = 3;
  localparam int RDF = 4;
  localparam int IRF = 5;
  localparam int AFNONE = 6;
  localparam int AFALIAS = 7;
  localparam int AFMULTI = 8;
  localparam int CFINUP = 9;
  localparam int CFINDOWN = 10;
  localparam int CFIDUP0 = 11;
  localparam int CFIDUP1 = 12;
  localparam int CFIDDOWN0 = 13;
  localparam int CFIDDOWN1 = 14;
  localparam int CFST00 = 15;
  localparam int CFST01 = 16;
  localparam int CFST10 = 17;
  localparam int CFST11 = 18;
  localparam int BRIDGEAND = 19;
  localparam int BRIDGEOR = 20;
  localparam int WBRIDGEAND = 21;
  localparam int WBRIDGEOR = 22;
  localparam int WCFST00 = 23;
  localparam int WCFST01 = 24;
  localparam int WCFST10 = 25;
  localparam int WCFST11 = 26;
  localparam int WCFINUP = 27;
  localparam int WCFINDOWN = 28;
  localparam int WCFIDUP0 = 29;
  localparam int WCFIDUP1 = 30;
  localparam int WCFIDDOWN0 = 31;
  localparam int WCFIDDOWN1 = 32;
  localparam int RBRIDGEANDGROUP = 33;
  localparam int RBRIDGEANDROWS = 34;
  localparam int RBRIDGEORGROUP = 35;
  localparam int RBRIDGEORROWS = 36;
  localparam int SUBTYPES = 37;
  localparam int CLASSES = 6;

  // Cycles that the two cells of a resistive bridge must hold opposite values before a read sees the bridge
  localparam int BRIDGE_CYCLES = 16;

  // Leave the array without an initial value, so that the simulator's random start fills it
  logic [WIDTH-1:0] memory [0:WORDS-1];
  logic [WIDTH-1:0] read_q;

  // Hold the fault bookkeeping
  string path;
  int index;
  int seed;
  bit rotation;
  int pass;
  int fault_kind;
  int fault_word;
  int fault_bit;
  int fault_word2;
  int fault_bit2;
  int injected;
  int settled;
  int apart_cycles;

  // Keep the working words of a faulty access
  logic [WIDTH-1:0] aggressor;
  logic [WIDTH-1:0] aggressor_before;
  logic [WIDTH-1:0] victim;
  logic [WIDTH-1:0] old_word;
  logic [WIDTH-1:0] merged;
  logic [WIDTH-1:0] target_value;
  logic [ADDRESS_WIDTH-1:0] target;
  logic settle_now;
  bit swapped;
  int column_word;
  int column_bit;

  // Keep the plusarg fields and the rotation draw
  string request;
  string field;
  string subtype;
  int numbers [0:4];
  int count;
  int start;
  int number;
  logic [31:0] draw;
  int class_number;

  // Select the BIST port, clock included
  wire bist_selected = A_BIST_EN == 1'b1;
  wire clock = bist_selected ? A_BIST_CLK : A_CLK;
  wire enable = bist_selected ? A_BIST_MEN : A_MEN;
  wire write = bist_selected ? A_BIST_WEN : A_WEN;
  wire read = bist_selected ? A_BIST_REN : A_REN;
  wire [ADDRESS_WIDTH-1:0] address = bist_selected ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] data = bist_selected ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] mask = bist_selected ? A_BIST_BM : A_BM;

  assign A_DOUT = read_q;

  // Watch the BIST port, which the monitor never drives
  rect_sram_bist_monitor #(
    .WORDS(WORDS),
    .WIDTH(WIDTH),
    .ADDRESS_WIDTH(ADDRESS_WIDTH)
  ) u_bist_monitor (
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .A_MEN(A_MEN)
  );

  function automatic string subtype_name(input int kind);
    case (kind)
      SAF0: return "saf0";
      SAF1: return "saf1";
      TFUP: return "tfup";
      TFDOWN: return "tfdown";
      RDF: return "rdf";
      IRF: return "irf";
      AFNONE: return "afnone";
      AFALIAS: return "afalias";
      AFMULTI: return "afmulti";
      CFINUP: return "cfinup";
      CFINDOWN: return "cfindown";
      CFIDUP0: return "cfidup0";
      CFIDUP1: return "cfidup1";
      CFIDDOWN0: return "cfiddown0";
      CFIDDOWN1: return "cfiddown1";
      CFST00: return "cfst00";
      CFST01: return "cfst01";
      CFST10: return "cfst10";
      CFST11: return "cfst11";
      BRIDGEAND: return "bridgeand";
      BRIDGEOR: return "bridgeor";
      WBRIDGEAND: return "wbridgeand";
      WBRIDGEOR: return "wbridgeor";
      WCFST00: return "wcfst00";
      WCFST01: return "wcfst01";
      WCFST10: return "wcfst10";
      WCFST11: return "wcfst11";
      WCFINUP: return "wcfinup";
      WCFINDOWN: return "wcfindown";
      WCFIDUP0: return "wcfidup0";
      WCFIDUP1: return "wcfidup1";
      WCFIDDOWN0: return "wcfiddown0";
      WCFIDDOWN1: return "wcfiddown1";
      RBRIDGEANDGROUP: return "rbridgeandgroup";
      RBRIDGEANDROWS: return "rbridgeandrows";
      RBRIDGEORGROUP: return "rbridgeorgroup";
      RBRIDGEORROWS: return "rbridgeorrows";
      default: return "none";
    endcase
  endfunction

  function automatic int class_first(input int group);
    case (group)
      0: return SAF0;
      1: return AFNONE;
      2: return CFINUP;
      3: return CFST00;
      4: return WBRIDGEAND;
      default: return RBRIDGEANDGROUP;
    endcase
  endfunction

  function automatic int class_size(input int group);
    case (group)
      0: return 6;
      1: return 3;
      2: return 6;
      3: return 6;
      4: return 12;
      default: return 4;
    endcase
  endfunction

  function automatic int class_of(input int kind);
    for (int group = CLASSES - 1; group >= 0; group--) begin
      if (kind >= class_first(group)) begin
        return group;
      end
    end
    return -1;
  endfunction

  // Tell the subtypes whose victim lies in another word
  function automatic bit two_words(input int kind);
    return kind >= AFALIAS && kind <= BRIDGEOR || kind >= RBRIDGEANDGROUP;
  endfunction

  function automatic bit one_word(input int kind);
    return kind >= WBRIDGEAND && kind <= WCFIDDOWN1;
  endfunction

  function automatic bit resistive(input int kind);
    return kind >= RBRIDGEANDGROUP;
  endfunction

  function automatic bit across_rows(input int kind);
    return kind == RBRIDGEANDROWS || kind == RBRIDGEORROWS;
  endfunction

  // Give the bit whose column 0 meets column 3 of the given bit's group, or -1 at the array's edge
  // Bits W/2 to W-1 run outward from the row decoder in rising order and bits W/2-1 to 0 in falling order.
  function automatic int outward_bit(input int position);
    if (position >= WIDTH / 2) begin
      return position + 1 < WIDTH ? position + 1 : -1;
    end
    return position - 1;
  endfunction

  // Tell whether two cells meet at a group boundary of one row
  function automatic bit group_neighbours(input int word, input int position, input int other_word,
                                          input int other_position);
    return word >> 2 == other_word >> 2 && word % 4 == 3 && other_word % 4 == 0
           && outward_bit(position) == other_position && other_position >= 0;
  endfunction

  function automatic bit printed_second_cell(input int kind);
    return kind >= AFALIAS;
  endfunction

  function automatic int find(input string text, input string pattern);
    for (int start = 0; start + pattern.len() <= text.len(); start++) begin
      if (text.substr(start, start + pattern.len() - 1) == pattern) begin
        return start;
      end
    end
    return -1;
  endfunction

  function automatic int number_after(input string text, input string pattern);
    string rest;
    int start;
    start = find(text, pattern);
    if (start < 0) begin
      return -1;
    end
    rest = text.substr(start + pattern.len(), text.len() - 1);
    return rest.atoi();
  endfunction

  // Map the instance path to the MBIST index
  function automatic int macro_index(input string text);
    int lane;
    int bank;
    if (find(text, "u_front_end.u_height_stage.u_sram.u_macro") >= 0) begin
      return 0;
    end
    if (find(text, "u_front_end.u_prev_row.u_sram.u_macro") >= 0) begin
      return 1;
    end
    lane = number_after(text, "u_back_end.g_lane[");
    bank = number_after(text, "].u_line_cache.g_bank[");
    if (lane >= 0 && bank >= 0 && find(text, "].u_sram.u_macro") >= 0) begin
      return 2 + 4 * lane + bank;
    end
    return -1;
  endfunction

  // Drop escapes, spaces and the core's own instance name
  function automatic string macro_path(input string text);
    string cleaned;
    string character;
    cleaned = "";
    for (int position = 0; position < text.len(); position++) begin
      character = text.substr(position, position);
      if (character != "\\" && character != " ") begin
        cleaned = {cleaned, character};
      end
    end
    if (cleaned.len() > 7 && cleaned.substr(cleaned.len() - 7, cleaned.len() - 1) == ".u_core") begin
      cleaned = cleaned.substr(0, cleaned.len() - 8);
    end
    return cleaned;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] state;
    state = value;
    state = state ^ (state >> 16);
    state = state * 32'h7feb352d;
    state = state ^ (state >> 15);
    state = state * 32'h846ca68b;
    state = state ^ (state >> 16);
    return state;
  endfunction

  function automatic logic [31:0] contents_hash();
    logic [31:0] state;
    logic [WIDTH-1:0] word;
    state = 32'h811c9dc5;
    for (int row = 0; row < WORDS; row++) begin
      word = memory[row];
      for (int chunk = 0; chunk < WIDTH; chunk += 32) begin
        state = mix(state ^ 32'(word >> chunk));
      end
    end
    return state;
  endfunction

  // Give the two-word form of a coupling between bits of one word
  function automatic int two_word_kind(input int kind);
    case (kind)
      WBRIDGEAND: return BRIDGEAND;
      WBRIDGEOR: return BRIDGEOR;
      WCFST00: return CFST00;
      WCFST01: return CFST01;
      WCFST10: return CFST10;
      WCFST11: return CFST11;
      WCFINUP: return CFINUP;
      WCFINDOWN: return CFINDOWN;
      WCFIDUP0: return CFIDUP0;
      WCFIDUP1: return CFIDUP1;
      WCFIDDOWN0: return CFIDDOWN0;
      WCFIDDOWN1: return CFIDDOWN1;
      default: return kind;
    endcase
  endfunction

  // Apply the cell faults to the aggressor and victim words
  // Passing the same word as previous and aggressor_word shows no transition, so only the static faults act. A
  // coupling between bits of one word acts on a copy of the aggressor word, whose victim bit is then taken back.
  function automatic logic [2*WIDTH-1:0] settle(input logic [WIDTH-1:0] previous, input logic [WIDTH-1:0] aggressor_word,
                                                input logic [WIDTH-1:0] victim_word);
    logic rose;
    logic fell;
    logic joined;
    bit within_word;
    logic [WIDTH-1:0] other_word;
    rose = previous[fault_bit] == 1'b0 && aggressor_word[fault_bit] == 1'b1;
    fell = previous[fault_bit] == 1'b1 && aggressor_word[fault_bit] == 1'b0;
    within_word = one_word(fault_kind);
    other_word = within_word ? aggressor_word : victim_word;
    case (two_word_kind(fault_kind))
      SAF0: aggressor_word[fault_bit] = 1'b0;
      SAF1: aggressor_word[fault_bit] = 1'b1;
      TFUP: if (rose) aggressor_word[fault_bit] = 1'b0;
      TFDOWN: if (fell) aggressor_word[fault_bit] = 1'b1;
      CFINUP: if (rose) other_word[fault_bit2] = ~other_word[fault_bit2];
      CFINDOWN: if (fell) other_word[fault_bit2] = ~other_word[fault_bit2];
      CFIDUP0: if (rose) other_word[fault_bit2] = 1'b0;
      CFIDUP1: if (rose) other_word[fault_bit2] = 1'b1;
      CFIDDOWN0: if (fell) other_word[fault_bit2] = 1'b0;
      CFIDDOWN1: if (fell) other_word[fault_bit2] = 1'b1;
      CFST00: if (aggressor_word[fault_bit] == 1'b0) other_word[fault_bit2] = 1'b0;
      CFST01: if (aggressor_word[fault_bit] == 1'b0) other_word[fault_bit2] = 1'b1;
      CFST10: if (aggressor_word[fault_bit] == 1'b1) other_word[fault_bit2] = 1'b0;
      CFST11: if (aggressor_word[fault_bit] == 1'b1) other_word[fault_bit2] = 1'b1;
      BRIDGEAND, BRIDGEOR: begin
        if (two_word_kind(fault_kind) == BRIDGEAND) begin
          joined = aggressor_word[fault_bit] & other_word[fault_bit2];
        end else begin
          joined = aggressor_word[fault_bit] | other_word[fault_bit2];
        end
        aggressor_word[fault_bit] = joined;
        other_word[fault_bit2] = joined;
      end
      default: ;
    endcase
    if (within_word) begin
      aggressor_word[fault_bit2] = other_word[fault_bit2];
    end else begin
      victim_word = other_word;
    end
    return {victim_word, aggressor_word};
  endfunction

  // Read a stored word, the fault words from their working copies
  function automatic logic [WIDTH-1:0] stored(input logic [ADDRESS_WIDTH-1:0] row);
    if (row == fault_word) begin
      return aggressor;
    end
    if (two_words(fault_kind) && row == fault_word2) begin
      return victim;
    end
    return memory[row];
  endfunction

  // Read a word as the read path sees it
  // A resistive bridge changes no cell. Once its cells have been apart long enough, a read of either returns
  // their AND or OR.
  function automatic logic [WIDTH-1:0] faulty_read(input logic [ADDRESS_WIDTH-1:0] row);
    logic [WIDTH-1:0] word;
    logic joined;
    if (resistive(fault_kind) && apart_cycles >= BRIDGE_CYCLES && (row == fault_word || row == fault_word2)) begin
      word = stored(row);
      if (fault_kind == RBRIDGEANDGROUP || fault_kind == RBRIDGEANDROWS) begin
        joined = aggressor[fault_bit] & victim[fault_bit2];
      end else begin
        joined = aggressor[fault_bit] | victim[fault_bit2];
      end
      if (row == fault_word) begin
        word[fault_bit] = joined;
      end else begin
        word[fault_bit2] = joined;
      end
      return word;
    end
    if (fault_kind == IRF && row == fault_word) begin
      word = stored(row);
      word[fault_bit] = ~word[fault_bit];
      return word;
    end
    if (fault_kind == AFALIAS && row == fault_word) begin
      return stored(fault_word2);
    end
    if (fault_kind == AFMULTI && row == fault_word) begin
      return stored(fault_word) & stored(fault_word2);
    end
    return stored(row);
  endfunction

  task automatic report_fault;
    if (index >= 0 && index < 32) begin
      planted_class[index] = class_of(fault_kind);
      planted_subtype[index] = subtype_name(fault_kind);
    end
    if (printed_second_cell(fault_kind)) begin
      $display("sram fault: %s pass %0d %s word %0d bit %0d word %0d bit %0d", path, pass < 0 ? 0 : pass,
               subtype_name(fault_kind), fault_word, fault_bit, fault_word2, fault_bit2);
    end else begin
      $display("sram fault: %s pass %0d %s word %0d bit %0d", path, pass < 0 ? 0 : pass, subtype_name(fault_kind),
               fault_word, fault_bit);
    end
  endtask

  // Read the plusargs and report the start contents
  initial begin
    path = macro_path($sformatf("%m"));
    index = macro_index(path);
    if ($value$plusargs($sformatf("sram_index_%0dx%0d=%%d", WORDS, WIDTH), number)) begin
      index = number;
    end
    u_bist_monitor.identify(path, index);
    if (index >= 0 && index < 32) begin
      macro_name[index] = path;
      planted_class[index] = -1;
      planted_subtype[index] = "none";
    end
    seed = 1;
    if ($value$plusargs("seed=%d", number)) begin
      seed = number;
    end
    rotation = $test$plusargs("sram_fault_passes");
    pass = -1;
    fault_kind = NO_FAULT;
    fault_word = 0;
    fault_bit = 0;
    fault_word2 = 0;
    fault_bit2 = 0;
    injected = 0;
    settled = 0;
    apart_cycles = 0;

    $display("sram model: %s start contents hash 0x%08h", path, contents_hash());

    // Split the fault request at its commas
    if ($value$plusargs("sram_fault=%s", request)) begin
      rotation = 1'b0;
      count = 0;
      start = 0;
      for (int position = 0; position <= request.len(); position++) begin
        if (position == request.len() || request.substr(position, position) == ",") begin
          field = request.substr(start, position - 1);
          if (count == 0) begin
            subtype = field;
          end else if (count < 6) begin
            numbers[count-1] = field.atoi();
          end
          count++;
          start = position + 1;
        end
      end
      if (count != 4 && count != 6) begin
        $fatal(1, "sram model: %s cannot read +sram_fault=%s", path, request);
      end

      // Take the fault if it names this macro
      if (numbers[0] == index && index >= 0) begin
        for (int kind = 0; kind < SUBTYPES; kind++) begin
          if (subtype == subtype_name(kind)) begin
            fault_kind = kind;
          end
        end
        if (fault_kind == NO_FAULT) begin
          $fatal(1, "sram model: %s has no fault subtype %s", path, subtype);
        end

        // Default the second cell to the neighbouring word
        fault_word = numbers[1];
        fault_bit = numbers[2];
        fault_word2 = fault_word ^ 1;
        fault_bit2 = fault_bit;
        if (count == 6) begin
          fault_word2 = numbers[3];
          fault_bit2 = numbers[4];
        end
        if (one_word(fault_kind)) begin
          fault_word2 = fault_word;
          if (count == 4) begin
            fault_bit2 = fault_bit == WIDTH - 1 ? fault_bit - 1 : fault_bit + 1;
          end
        end

        // Pair a resistive bridge's cell with its neighbour, the next row or the next group outward or inward
        if (resistive(fault_kind) && count == 4) begin
          if (across_rows(fault_kind)) begin
            fault_word2 = fault_word + 4 < WORDS ? fault_word + 4 : fault_word - 4;
          end else if (fault_word % 4 == 3) begin
            fault_word2 = fault_word & ~3;
            fault_bit2 = outward_bit(fault_bit);
          end else begin
            fault_word2 = fault_word | 3;
            fault_bit2 = -1;
            for (int position = 0; position < WIDTH; position++) begin
              if (outward_bit(position) == fault_bit) begin
                fault_bit2 = position;
              end
            end
          end
        end

        // Refuse cells outside the array, a pair in one word that is not two neighbouring bits, and a resistive
        // bridge between cells that are not neighbours of its kind
        if (resistive(fault_kind) && !across_rows(fault_kind)) begin
          swapped = fault_word % 4 == 0;
          column_word = swapped ? fault_word2 : fault_word;
          column_bit = swapped ? fault_bit2 : fault_bit;
        end
        if (fault_word >= WORDS || fault_word2 >= WORDS || fault_bit >= WIDTH || fault_bit2 >= WIDTH
            || fault_word2 < 0 || fault_bit2 < 0
            || (two_words(fault_kind) && fault_word2 == fault_word)
            || (one_word(fault_kind) && fault_bit2 != fault_bit + 1 && fault_bit2 != fault_bit - 1)
            || (across_rows(fault_kind) && (fault_bit2 != fault_bit
                                            || (fault_word2 != fault_word + 4 && fault_word2 != fault_word - 4)))
            || (resistive(fault_kind) && !across_rows(fault_kind)
                && !group_neighbours(column_word, column_bit, swapped ? fault_word : fault_word2,
                                     swapped ? fault_bit : fault_bit2))) begin
          $fatal(1, "sram model: %s cannot hold +sram_fault=%s", path, request);
        end

        report_fault;
        injected++;
      end
    end
  end

  // Draw this macro's fault at each BIST pass
  always @(posedge A_BIST_EN) begin
    if (A_BIST_EN === 1'b1 && rotation) begin
      pass++;
      if (index >= 0) begin
        // Pick the class and subtype
        class_number = (pass + index) % CLASSES;
        fault_kind = class_first(class_number)
                     + (((index + seed) % class_size(class_number)) + class_size(class_number))
                     % class_size(class_number);

        // Draw the cells from the seed, index and pass
        draw = mix(mix(mix(32'(seed)) ^ 32'(index)) ^ 32'(pass));
        fault_word = int'(draw % WORDS);
        draw = mix(draw);
        fault_bit = int'(draw % WIDTH);
        draw = mix(draw);
        fault_word2 = int'((32'(fault_word) + 1 + draw % (WORDS - 1)) % WORDS);
        draw = mix(draw);
        fault_bit2 = int'(draw % WIDTH);
        draw = mix(draw);

        // Place the bridges on neighbouring cells of the array
        // A row holds words 4r to 4r+3 in columns 0 to 3 of each bit's group, and the groups of each half run
        // outward from the row decoder, bit W/2-1 and bit W/2 nearest to it.
        if (fault_kind == BRIDGEAND || fault_kind == BRIDGEOR) begin
          fault_bit2 = fault_bit;
          case (draw % 3)
            0: begin
              fault_word = (fault_word & ~3) | int'(mix(draw) % 3);
              fault_word2 = fault_word + 1;
            end
            1: begin
              fault_word = fault_word | 3;
              fault_word2 = fault_word & ~3;
              if (fault_bit >= WIDTH / 2) begin
                fault_bit = fault_bit == WIDTH - 1 ? WIDTH - 2 : fault_bit;
                fault_bit2 = fault_bit + 1;
              end else begin
                fault_bit = fault_bit == 0 ? 1 : fault_bit;
                fault_bit2 = fault_bit - 1;
              end
            end
            default: begin
              fault_word2 = fault_word + 4 < WORDS ? fault_word + 4 : fault_word - 4;
            end
          endcase
        end

        // Place the resistive bridges at a group boundary or across two rows
        if (resistive(fault_kind)) begin
          fault_bit2 = fault_bit;
          if (across_rows(fault_kind)) begin
            fault_word2 = fault_word + 4 < WORDS ? fault_word + 4 : fault_word - 4;
          end else begin
            fault_word = fault_word | 3;
            fault_word2 = fault_word & ~3;
            if (outward_bit(fault_bit) < 0) begin
              fault_bit = fault_bit == 0 ? 1 : WIDTH - 2;
            end
            fault_bit2 = outward_bit(fault_bit);
          end
        end

        // Pair a bit with a neighbouring bit of its own word
        if (one_word(fault_kind)) begin
          fault_word2 = fault_word;
          if (fault_bit == WIDTH - 1 || (fault_bit != 0 && draw[8])) begin
            fault_bit2 = fault_bit - 1;
          end else begin
            fault_bit2 = fault_bit + 1;
          end
        end
        report_fault;
        injected++;
      end
    end
  end

  // Access on the selected clock
  // A fault injected since the last edge settles here, ahead of the access. Nothing reads the array in between, and
  // keeping every write to the array in this process keeps the kit's nonblocking timing.
  always @(posedge clock) begin
    if (fault_kind == NO_FAULT) begin
      if (enable == 1'b1 && write == 1'b1) begin
        memory[address] <= (memory[address] & ~mask) | (data & mask);
        if (read == 1'b1) begin
          read_q <= (memory[address] & ~mask) | (data & mask);
        end
      end else if (enable == 1'b1 && read == 1'b1) begin
        read_q <= memory[address];
      end
    end else begin
      // Load and settle the fault words
      aggressor = memory[fault_word];
      victim = memory[fault_word2];
      settle_now = settled != injected;
      if (settle_now) begin
        {victim, aggressor} = settle(aggressor, aggressor, victim);
        settled = injected;
        apart_cycles = 0;
      end

      // Count the edges at which a resistive bridge's cells have held opposite known values
      if (resistive(fault_kind) && (aggressor[fault_bit] ^ victim[fault_bit2]) === 1'b1) begin
        apart_cycles = apart_cycles < BRIDGE_CYCLES ? apart_cycles + 1 : apart_cycles;
      end else begin
        apart_cycles = 0;
      end

      // Lose a write to an address that reaches no word, and keep the output
      if (enable == 1'b1 && write == 1'b1 && fault_kind == AFNONE && address == fault_word) begin
      end else if (enable == 1'b1 && write == 1'b1) begin
        // Merge the write into the word as read
        old_word = faulty_read(address);
        merged = (old_word & ~mask) | (data & mask);

        // Write the addressed word, or the word it aliases
        target = address;
        if (fault_kind == AFALIAS && address == fault_word) begin
          target = fault_word2;
        end
        target_value = (stored(target) & ~mask) | (data & mask);
        aggressor_before = aggressor;
        if (target == fault_word) begin
          aggressor = target_value;
        end else if (two_words(fault_kind) && target == fault_word2) begin
          victim = target_value;
        end
        if (fault_kind == AFMULTI && address == fault_word) begin
          victim = (victim & ~mask) | (data & mask);
        end

        // Apply the cell faults of this write
        {victim, aggressor} = settle(aggressor_before, aggressor, victim);

        // Store the words, fault words last
        memory[target] <= target_value;
        memory[fault_word] <= aggressor;
        if (two_words(fault_kind)) begin
          memory[fault_word2] <= victim;
        end
        if (read == 1'b1) begin
          read_q <= merged;
        end
      end else begin
        // Read, and write back a settled fault
        // A read of an address that reaches no word leaves the output as it was.
        if (enable == 1'b1 && read == 1'b1 && !(fault_kind == AFNONE && address == fault_word)) begin
          if (fault_kind == RDF && address == fault_word) begin
            aggressor[fault_bit] = ~aggressor[fault_bit];
            memory[fault_word] <= aggressor;
          end
          read_q <= faulty_read(address);
        end
        if (settle_now) begin
          memory[fault_word] <= aggressor;
          if (two_words(fault_kind)) begin
            memory[fault_word2] <= victim;
          end
        end
      end
    end
  end

endmodule
