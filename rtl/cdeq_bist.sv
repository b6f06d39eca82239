// March C- test of the coefficient SRAM.
// Elements 0 to 5 are w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and r0, run once on the solid and once
// on the checkerboard background, one operation on the whole word every cycle, so a store of several macros
// is tested in parallel. Each read is checked two cycles later, first in sixteen 16-bit groups and then as a
// whole, and the first read that differs is kept as its word, element, background and lowest failing macro.
// The results change only at a start, at the end and under clear.
module cdeq_bist
  import cdeq_pkg::BANK_WIDTH;
#(
  parameter int BANKS = cdeq_pkg::BANKS,
  parameter int MACROS = 1,
  localparam int BANK_ADDR_WIDTH = $clog2(BANKS),
  localparam int MACRO_BITS = (MACROS > 1) ? $clog2(MACROS) : 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic                       clear,
  output logic                       ram_enable,
  output logic                       ram_write,
  output logic [BANK_ADDR_WIDTH-1:0] ram_address,
  output logic [BANK_WIDTH-1:0]      ram_write_data,
  input  logic [BANK_WIDTH-1:0]      ram_read_data,
  output logic                       finished,
  output logic                       done,
  output logic                       pass,
  output logic [BANK_ADDR_WIDTH-1:0] fail_word,
  output logic [2:0]                 fail_element,
  output logic                       fail_background,
  output logic [MACRO_BITS-1:0]      fail_macro
);

  localparam int ELEMENTS = 6;
  localparam logic [BANK_ADDR_WIDTH-1:0] TOP_WORD = BANK_ADDR_WIDTH'(BANKS - 1);
  localparam int GROUP_WIDTH = 16;
  localparam int GROUPS = BANK_WIDTH / GROUP_WIDTH;

  // Sequence state, with the element held one-hot to keep its decode short. Every register is back at its
  // reset value after the last operation.
  logic                       running;
  logic                       background;
  logic [ELEMENTS-1:0]        element;
  logic [BANK_ADDR_WIDTH-1:0] word;
  logic                       second;

  // Operation decode
  logic                       paired;
  logic                       reading;
  logic                       polarity;
  logic                       downward;
  logic                       turning;
  logic                       word_end;
  logic                       last_operation;
  logic [BANK_ADDR_WIDTH-1:0] step_word;
  logic [2:0]                 element_number;

  assign paired = !element[0] && !element[5];
  assign reading = !element[0] && !second;
  assign polarity = (element[1] || element[3] || element[5]) ^ reading;
  assign downward = element[3] || element[4];
  assign turning = element[2] || element[4];
  assign word_end = downward ? (word == '0) : (word == TOP_WORD);
  assign last_operation = word_end && element[5] && background;
  assign step_word = downward ? word - 1'b1 : word + 1'b1;
  assign element_number[0] = element[1] || element[3] || element[5];
  assign element_number[1] = element[2] || element[3];
  assign element_number[2] = element[4] || element[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running) begin
      running <= !last_operation;
    end
  end

  // An element that reverses the direction ends on the word where the next one starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      background <= 1'b0;
      element <= ELEMENTS'(1);
      word <= '0;
      second <= 1'b0;
    end else if (running) begin
      if (paired && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (word_end) begin
          element <= {element[ELEMENTS-2:0], element[ELEMENTS-1]};
          background <= background ^ element[5];
          if (!turning) begin
            word <= step_word;
          end
        end else begin
          word <= step_word;
        end
      end
    end
  end

  // SRAM operation register. "0" has bit i set on the checkerboard when i + word is odd, and "1" is its
  // inverse. The pattern bits leave from registers because each of them drives 128 data pins.
  logic                       even_bit;
  logic                       odd_bit;
  logic                       issue_enable;
  logic                       issue_write;
  logic                       issue_check;
  logic                       issue_last;
  logic                       issue_even;
  logic                       issue_odd;
  logic [BANK_ADDR_WIDTH-1:0] issue_word;
  logic [2:0]                 issue_element;
  logic                       issue_background;

  assign even_bit = (background && word[0]) ^ polarity;
  assign odd_bit = (background && !word[0]) ^ polarity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_enable <= 1'b0;
      issue_write <= 1'b0;
      issue_check <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      issue_enable <= running;
      issue_write <= running && !reading;
      issue_check <= running && reading;
      issue_last <= running && last_operation;
    end
  end

  always_ff @(posedge clk) begin
    issue_even <= even_bit;
    issue_odd <= odd_bit;
    issue_word <= word;
    issue_element <= element_number;
    issue_background <= background;
  end

  assign ram_enable = issue_enable;
  assign ram_write = issue_write;
  assign ram_address = issue_word;
  assign ram_write_data = {(BANK_WIDTH/2){issue_odd, issue_even}};

  // Read context, for the SRAM's output after this edge
  logic                       read_check;
  logic                       read_last;
  logic                       read_even;
  logic                       read_odd;
  logic [BANK_ADDR_WIDTH-1:0] read_word;
  logic [2:0]                 read_element;
  logic                       read_background;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_check <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_check <= issue_check;
      read_last <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    read_even <= issue_even;
    read_odd <= issue_odd;
    read_word <= issue_word;
    read_element <= issue_element;
    read_background <= issue_background;
  end

  // Group compare. Each group's even and odd bits must all equal their expected bit, which is checked by
  // their AND and OR, so the expected bits fan out to the groups and not to every bit.
  localparam int HALF_GROUP = GROUP_WIDTH / 2;

  logic [GROUPS-1:0]          group_differs;
  logic                       compare_check;
  logic                       compare_last;
  logic [BANK_ADDR_WIDTH-1:0] compare_word;
  logic [2:0]                 compare_element;
  logic                       compare_background;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_check <= 1'b0;
      compare_last <= 1'b0;
    end else begin
      compare_check <= read_check;
      compare_last <= read_last;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [HALF_GROUP-1:0] even_bits;
    logic [HALF_GROUP-1:0] odd_bits;
    logic                  even_wrong;
    logic                  odd_wrong;

    for (genvar b = 0; b < HALF_GROUP; b++) begin : g_bit
      assign even_bits[b] = ram_read_data[g*GROUP_WIDTH + 2*b];
      assign odd_bits[b] = ram_read_data[g*GROUP_WIDTH + 2*b + 1];
    end

    assign even_wrong = read_even ? !(&even_bits) : (|even_bits);
    assign odd_wrong = read_odd ? !(&odd_bits) : (|odd_bits);

    always_ff @(posedge clk) begin
      group_differs[g] <= even_wrong || odd_wrong;
    end
  end

  always_ff @(posedge clk) begin
    compare_word <= read_word;
    compare_element <= read_element;
    compare_background <= read_background;
  end

  // Results
  logic failing;
  logic found;

  assign failing = compare_check && (|group_differs);
  assign finished = compare_last;

  always_ff @(posedge clk) begin
    if (clear || start) begin
      done <= 1'b0;
      pass <= 1'b0;
      found <= 1'b0;
      fail_word <= '0;
      fail_element <= '0;
      fail_background <= 1'b0;
    end else begin
      if (failing && !found) begin
        found <= 1'b1;
        fail_word <= compare_word;
        fail_element <= compare_element;
        fail_background <= compare_background;
      end
      if (compare_last) begin
        done <= 1'b1;
        pass <= !found && !failing;
      end
    end
  end

  // Failing macro, the lowest one whose groups differ. A single macro is always number 0.
  if (MACROS == 1) begin : g_one_macro
    assign fail_macro = '0;
  end else begin : g_macro_index
    localparam int MACRO_GROUPS = GROUPS / MACROS;

    logic [MACROS-1:0]     macro_differs;
    logic [MACRO_BITS-1:0] lowest_macro;

    for (genvar k = 0; k < MACROS; k++) begin : g_macro
      assign macro_differs[k] = |group_differs[k*MACRO_GROUPS +: MACRO_GROUPS];
    end

    always_comb begin
      lowest_macro = '0;
      for (int k = MACROS - 1; k >= 0; k--) begin
        if (macro_differs[k]) begin
          lowest_macro = MACRO_BITS'(k);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (clear || start) begin
        fail_macro <= '0;
      end else if (failing && !found) begin
        fail_macro <= lowest_macro;
      end
    end
  end

endmodule
