// Replay of a flat vector file, expanded from the level's STIL patterns, on the final netlist through its pads.
`timescale 1ns/1ps

module stil_replay_tb;

  localparam int INPUTS = 29;
  localparam int OUTPUTS = 12;
  localparam int FULL_REPORTS = 50;         // mismatches printed with their label and values

  // PINS
  // The order is the vector file's: inputs, then outputs, each sorted by
  // name and bit.
  localparam string INPUT_NAMES [INPUTS] = '{
    "clk", "rst_n", "rx_clk",
    "rx_data[0]", "rx_data[1]", "rx_data[2]", "rx_data[3]", "rx_data[4]", "rx_data[5]", "rx_data[6]",
    "rx_data[7]", "rx_data[8]", "rx_data[9]", "rx_data[10]", "rx_data[11]", "rx_data[12]", "rx_data[13]",
    "rx_data[14]", "rx_data[15]",
    "rx_valid", "scan_en", "spi_cs_n", "spi_mosi", "spi_sclk", "tck", "tdi", "test_mode", "tms", "trst_n"
  };
  localparam string OUTPUT_NAMES [OUTPUTS] = '{
    "spi_miso", "tdo", "tx_clk",
    "tx_data[0]", "tx_data[1]", "tx_data[2]", "tx_data[3]", "tx_data[4]", "tx_data[5]", "tx_data[6]",
    "tx_data[7]", "tx_valid"
  };

  logic [INPUTS-1:0] drive = 'x;
  wire  [OUTPUTS-1:0] seen;

  wire        clk = drive[0];
  wire        rst_n = drive[1];
  wire        rx_clk = drive[2];
  wire [15:0] rx_data = drive[18:3];
  wire        rx_valid = drive[19];
  wire        scan_en = drive[20];
  wire        spi_cs_n = drive[21];
  wire        spi_mosi = drive[22];
  wire        spi_sclk = drive[23];
  wire        tck = drive[24];
  wire        tdi = drive[25];
  wire        test_mode = drive[26];
  wire        tms = drive[27];
  wire        trst_n = drive[28];
  wire        spi_miso;
  wire        tdo;
  wire        tx_clk;
  wire [7:0]  tx_data;
  wire        tx_valid;

  assign seen = {tx_valid, tx_data, tx_clk, tdo, spi_miso};

  humahuaca dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_clk    (rx_clk),
    .rx_valid  (rx_valid),
    .rx_data   (rx_data),
    .tx_clk    (tx_clk),
    .tx_valid  (tx_valid),
    .tx_data   (tx_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // VECTOR FILE
  int file;
  string path;
  string vector_set;
  int period_ps;
  int input_ps;
  int rise_ps;
  int fall_ps;
  int strobe_ps;
  bit is_clock [INPUTS];
  string labels [int];
  int vector_count;
  int line_number = 0;

  function automatic void stop(input string message);
    $display("REPLAY FAIL: %s", message);
    $fatal(1, "%s", message);
  endfunction

  function automatic string next_line();
    string line;
    if ($feof(file) || $fgets(line, file) == 0) begin
      stop($sformatf("%s ends after line %0d", path, line_number));
    end
    line_number++;
    while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r")) begin
      line = line.substr(0, line.len() - 2);
    end
    return line;
  endfunction

  typedef string words_t [$];

  function automatic words_t split(input string line);
    words_t words;
    string word = "";
    for (int position = 0; position < line.len(); position++) begin
      if (line[position] == " ") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[position])};
      end
    end
    if (word.len() > 0) words.push_back(word);
    return words;
  endfunction

  // A header line: its keyword, then the expected count of names, then the
  // names, which must equal the bench's own list.
  function automatic void check_names(input string line, input string keyword, input string names [],
                                      input int count);
    words_t words = split(line);
    if (words.size() < 2 || words[0] != keyword) begin
      stop($sformatf("%s line %0d: '%s' expected, found '%s'", path, line_number, keyword, line));
    end
    if (words[1].atoi() != count || words.size() != count + 2) begin
      stop($sformatf("%s line %0d: %0d %s, the bench has %0d", path, line_number, words.size() - 2, keyword,
                     count));
    end
    for (int index = 0; index < count; index++) begin
      if (words[index + 2] != names[index]) begin
        stop($sformatf("%s line %0d: %s %0d is %s, the bench has %s", path, line_number, keyword, index,
                       words[index + 2], names[index]));
      end
    end
  endfunction

  task automatic read_header();
    string line;
    words_t words;
    string input_names [] = new[INPUTS];
    string output_names [] = new[OUTPUTS];
    int label_count;

    if (!$value$plusargs("vectors=%s", path)) begin
      stop("no vector file given (+vectors=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      stop($sformatf("can't open %s", path));
    end
    line = next_line();
    if (line != "stil-vectors 1") begin
      stop($sformatf("%s is not a vector file of format 1 (first line '%s')", path, line));
    end
    line = next_line();
    words = split(line);
    if (words.size() != 2 || words[0] != "source") stop($sformatf("%s line %0d: source expected", path, line_number));
    $display("source: %s", words[1]);
    line = next_line();
    words = split(line);
    if (words.size() != 2 || words[0] != "vector_set") begin
      stop($sformatf("%s line %0d: vector_set expected", path, line_number));
    end
    vector_set = words[1];
    line = next_line();
    if ($sscanf(line, "timing period %d input %d rise %d fall %d strobe %d", period_ps, input_ps, rise_ps, fall_ps,
                strobe_ps) != 5) begin
      stop($sformatf("%s line %0d: timing expected, found '%s'", path, line_number, line));
    end
    if (!(rise_ps < fall_ps && fall_ps < period_ps && input_ps < period_ps && strobe_ps < period_ps
          && input_ps != rise_ps && input_ps != fall_ps && strobe_ps != rise_ps && strobe_ps != fall_ps
          && strobe_ps != input_ps)) begin
      stop($sformatf("timing not replayed: period %0d, input %0d, rise %0d, fall %0d, strobe %0d ps", period_ps,
                     input_ps, rise_ps, fall_ps, strobe_ps));
    end

    line = next_line();
    words = split(line);
    if (words.size() < 2 || words[0] != "clocks" || words[1].atoi() != words.size() - 2) begin
      stop($sformatf("%s line %0d: clocks expected, found '%s'", path, line_number, line));
    end
    for (int index = 2; index < words.size(); index++) begin
      bit found = 0;
      for (int pin = 0; pin < INPUTS; pin++) begin
        if (INPUT_NAMES[pin] == words[index]) begin
          is_clock[pin] = 1'b1;
          found = 1;
        end
      end
      if (!found) stop($sformatf("clock %s is no input of the bench", words[index]));
    end

    foreach (INPUT_NAMES[index]) input_names[index] = INPUT_NAMES[index];
    foreach (OUTPUT_NAMES[index]) output_names[index] = OUTPUT_NAMES[index];
    check_names(next_line(), "inputs", input_names, INPUTS);
    check_names(next_line(), "outputs", output_names, OUTPUTS);

    line = next_line();
    if ($sscanf(line, "labels %d", label_count) != 1) begin
      stop($sformatf("%s line %0d: labels expected, found '%s'", path, line_number, line));
    end
    for (int index = 0; index < label_count; index++) begin
      int id;
      line = next_line();
      words = split(line);
      if (words.size() < 3 || words[0] != "label" || $sscanf(words[1], "%d", id) != 1) begin
        stop($sformatf("%s line %0d: label expected, found '%s'", path, line_number, line));
      end
      labels[id] = line.substr(words[0].len() + words[1].len() + 2, line.len() - 1);
    end
    line = next_line();
    if ($sscanf(line, "vectors %d", vector_count) != 1) begin
      stop($sformatf("%s line %0d: vectors expected, found '%s'", path, line_number, line));
    end
    $display("vector set %s: %0d vectors, period %0d ps, inputs at %0d ps, clock rise %0d ps and fall %0d ps, strobe at %0d ps",
             vector_set, vector_count, period_ps, input_ps, rise_ps, fall_ps, strobe_ps);
  endtask

  // REPLAY
  // Each period applies its events in time order: the clocks' rise and
  // fall, the data inputs and the strobe.
  longint strobes = 0;
  longint mismatches = 0;
  longint unknown = 0;                    // mismatches on an unknown or floating pin

  function automatic logic drive_value(input byte code, input int vector, input int pin);
    case (code)
      "0": return 1'b0;
      "1": return 1'b1;
      "X": return 1'bx;
      "Z": return 1'bz;
      default: stop($sformatf("vector %0d: code '%s' for input %s", vector, code, INPUT_NAMES[pin]));
    endcase
    return 1'bx;
  endfunction

  task automatic compare(input int vector, input int label, input string expected);
    for (int pin = 0; pin < OUTPUTS; pin++) begin
      byte code = expected[pin];
      logic want;
      if (code == "X") continue;
      if (code != "L" && code != "H") stop($sformatf("vector %0d: code '%s' for output %s", vector, code,
                                                     OUTPUT_NAMES[pin]));
      want = (code == "H");
      strobes++;
      if (seen[pin] !== want) begin
        mismatches++;
        if (seen[pin] !== 1'b0 && seen[pin] !== 1'b1) unknown++;
        if (mismatches <= FULL_REPORTS) begin
          $display("mismatch vector %0d (%s) %s expected %s seen %b", vector, labels[label], OUTPUT_NAMES[pin],
                   string'(code), seen[pin]);
        end else begin
          $display("mismatch vector %0d %s", vector, OUTPUT_NAMES[pin]);
        end
      end
    end
  endtask

  task automatic replay();
    typedef enum {RISE, FALL, APPLY, STROBE} event_t;
    event_t order [4] = '{RISE, FALL, APPLY, STROBE};
    int times [4];
    string line;
    string input_codes;
    string output_codes;
    int label;
    logic [INPUTS-1:0] data_next;

    times[RISE] = rise_ps;
    times[FALL] = fall_ps;
    times[APPLY] = input_ps;
    times[STROBE] = strobe_ps;
    order.sort(item) with (times[item]);

    for (int vector = 0; vector < vector_count; vector++) begin
      int now_ps = 0;
      line = next_line();
      if ($sscanf(line, "%d %s %s", label, input_codes, output_codes) != 3 || input_codes.len() != INPUTS
          || output_codes.len() != OUTPUTS || !labels.exists(label)) begin
        stop($sformatf("%s line %0d: vector %0d not read: '%s'", path, line_number, vector, line));
      end
      data_next = drive;
      for (int pin = 0; pin < INPUTS; pin++) begin
        if (!is_clock[pin]) data_next[pin] = drive_value(input_codes[pin], vector, pin);
        else if (input_codes[pin] != "P" && input_codes[pin] != "0") begin
          stop($sformatf("vector %0d: code '%s' for clock %s", vector, string'(input_codes[pin]),
                         INPUT_NAMES[pin]));
        end
      end
      foreach (order[step]) begin
        #((times[order[step]] - now_ps) * 1ps);
        now_ps = times[order[step]];
        case (order[step])
          RISE: for (int pin = 0; pin < INPUTS; pin++) begin
            if (is_clock[pin]) drive[pin] = (input_codes[pin] == "P");
          end
          FALL: for (int pin = 0; pin < INPUTS; pin++) begin
            if (is_clock[pin]) drive[pin] = 1'b0;
          end
          APPLY: begin
            for (int pin = 0; pin < INPUTS; pin++) begin
              if (is_clock[pin]) data_next[pin] = drive[pin];
            end
            drive = data_next;
          end
          STROBE: compare(vector, label, output_codes);
        endcase
      end
      #((period_ps - now_ps) * 1ps);
    end
    line = next_line();
    if (line != "end") begin
      stop($sformatf("%s line %0d: 'end' expected after %0d vectors, found '%s'", path, line_number, vector_count,
                     line));
    end
  endtask

  initial begin
    read_header();
    if ($test$plusargs("header_only")) begin
      $display("REPLAY HEADER: %s read, no vector applied", path);
      $finish;
    end
    replay();
    $fclose(file);
    if (mismatches == 0 && strobes > 0) begin
      $display("REPLAY PASS: %0d vectors, %0d strobes compared", vector_count, strobes);
      $finish;
    end
    if (strobes == 0) begin
      stop($sformatf("%s compares no strobe", path));
    end
    $display("REPLAY UNKNOWN: %0d of the mismatches saw an unknown value", unknown);
    $display("REPLAY FAIL: %0d mismatches in %0d strobes compared", mismatches, strobes);
    $fatal(1, "%0d mismatches", mismatches);
  end

endmodule
