// Coefficient update sequencer with its memory port and the swap to every lane.
module sequencer #(
  parameter NUM_TAPS = 1
) (
  input clk,
  input reset_n,
  input locked,
  input cfg_edge,
  input cfg_in_reset,

  // TRIGGERS AND CONTROL
  input command_update,
  input frame_strobe,
  input ctrl_arm,
  input ctrl_swap_on_strobe,
  input [2:0] ctrl_cfg_sel,
  input [95:0] power_reference,

  // LANE POWER
  input [127:0] lane_power,
  output reg [127:0] power_live,
  output reg [127:0] power_latched,

  // COEFFICIENT MEMORIES
  output reg [7:0] ram_enable,
  output reg ram_write,
  output reg [7:0] ram_address,
  output reg [63:0] ram_write_data,
  input [511:0] ram_read_words,       // from the read registers, zero but for the word just read
  output reg [63:0] read_word,

  // AXI ACCESS PORT
  input access,
  input access_write,
  input [2:0] access_antenna,
  input [7:0] access_word,
  input [63:0] access_data,

  // LANES
  output [7:0] coef_we,
  output [5:0] coef_addr,
  output [31:0] coef_data,
  output reg [7:0] swap,

  // STATUS AND EVENTS
  output update_busy,
  output swap_pending,
  output latch_held,
  output update_done_held,
  output reg [1:0] ignored_held
);

  localparam COEF_WORDS = 14 * NUM_TAPS;
  localparam SLOTS = COEF_WORDS + 3;
  localparam [5:0] LAST_SLOT = SLOTS - 1;
  localparam [5:0] FIRST_THRESHOLD_SLOT = COEF_WORDS;
  localparam [5:0] SECOND_THRESHOLD_SLOT = COEF_WORDS + 1;
  localparam [7:0] WORDS_PER_CONFIG = COEF_WORDS;

  localparam STATE_IDLE = 2'd0;
  localparam STATE_RUN = 2'd1;
  localparam STATE_WAIT = 2'd2;

  reg [1:0] state;
  reg drop_done;

  reg strobe_input;                   // frame strobe input register
  reg strobe_previous;

  reg [15:0] reference_latched;
  reg [7:0] config_base;

  reg issue_active;
  reg [2:0] issue_lane;
  reg [5:0] issue_slot;

  reg issued_valid;
  reg issued_last;
  reg [2:0] issued_lane;
  reg [5:0] issued_address;
  reg issued_pass;
  reg issued_high;

  reg reading_valid;
  reg reading_last;
  reg [2:0] reading_lane;
  reg [5:0] reading_address;
  reg reading_pass;
  reg reading_high;

  reg read_valid;
  reg read_last;
  reg [2:0] read_lane;
  reg [5:0] read_address;
  reg read_pass;
  reg read_high;
  reg [15:0] read_power;              // latched power of the lane being read

  reg swap_fire;
  reg swap_middle;
  reg done_fire;                      // swap that reports UPDATE_DONE
  reg done_middle;

  wire write_last;
  wire strobe_rise;
  wire trigger_command;
  wire trigger_strobe;
  wire release_swap;
  reg start;
  reg fire;
  reg [1:0] ignored;
  wire latch_load;
  wire [1:0] ignored_counted;

  wire slot_coefficient;
  wire [7:0] slot_ram_address;
  wire [5:0] slot_write_address;

  integer index;

  // FRAME STROBE
  // The edge register resets high so that a strobe already high at reset release is no edge.
  always @(posedge clk) begin
    strobe_input <= frame_strobe;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      strobe_previous <= 1'b1;
    end else begin
      strobe_previous <= strobe_input;
    end
  end

  assign strobe_rise = strobe_input & ~strobe_previous;
  assign trigger_command = command_update & cfg_edge & locked;
  assign trigger_strobe = strobe_rise & ctrl_arm;
  assign release_swap = strobe_rise | ~ctrl_swap_on_strobe;

  // TRIGGER DECISION
  always @* begin
    start = 1'b0;
    fire = 1'b0;
    ignored = 2'd0;
    case (state)
      STATE_IDLE: begin
        start = trigger_command | trigger_strobe;
        ignored = {1'b0, trigger_command & trigger_strobe};
      end

      STATE_RUN: begin
        fire = write_last & ~ctrl_swap_on_strobe;
        ignored = {1'b0, trigger_command} + {1'b0, trigger_strobe};
      end

      STATE_WAIT: begin
        fire = release_swap;
        start = trigger_command | trigger_strobe;
        ignored = {1'b0, release_swap & trigger_command & trigger_strobe};
      end

      default: start = 1'b0;
    endcase
  end

  // STATE
  always @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
    end else if (start) begin
      state <= STATE_RUN;
    end else if (state == STATE_RUN && write_last) begin
      state <= ctrl_swap_on_strobe ? STATE_WAIT : STATE_IDLE;
    end else if (fire) begin
      state <= STATE_IDLE;
    end
  end

  // A cfg reset during an update drops the event of that update.
  always @(posedge clk) begin
    if (!reset_n) begin
      drop_done <= 1'b0;
    end else if (start) begin
      drop_done <= cfg_in_reset;
    end else if (cfg_in_reset && state != STATE_IDLE) begin
      drop_done <= 1'b1;
    end
  end

  assign update_busy = (state == STATE_RUN);
  assign swap_pending = (state == STATE_WAIT);

  // LATCH AT TRIGGER
  always @(posedge clk) begin
    power_live <= lane_power;
  end

  // A trigger on the edge that resets the sequencer starts nothing, so it loads no latch.
  assign latch_load = start & reset_n;

  always @(posedge clk) begin
    if (latch_load) begin
      power_latched <= power_live;
      reference_latched <= power_reference[ctrl_cfg_sel * 16 +: 16];
      config_base <= ctrl_cfg_sel * WORDS_PER_CONFIG;
    end
  end

  // ISSUE ORDER
  always @(posedge clk) begin
    if (!reset_n) begin
      issue_active <= 1'b0;
      issue_lane <= 3'd0;
      issue_slot <= 6'd0;
    end else if (start) begin
      issue_active <= 1'b1;
      issue_lane <= 3'd0;
      issue_slot <= 6'd0;
    end else if (issue_active) begin
      if (issue_slot == LAST_SLOT) begin
        issue_slot <= 6'd0;
        issue_lane <= issue_lane + 3'd1;
        issue_active <= (issue_lane != 3'd7);
      end else begin
        issue_slot <= issue_slot + 6'd1;
      end
    end
  end

  // Word 254 is read twice, once for each of its shadow words.
  assign slot_coefficient = (issue_slot < FIRST_THRESHOLD_SLOT);
  assign slot_ram_address = slot_coefficient ? config_base + {2'd0, issue_slot} : ((issue_slot == LAST_SLOT) ? 8'd255 : 8'd254);
  assign slot_write_address = slot_coefficient ? issue_slot : 6'd48 + (issue_slot - FIRST_THRESHOLD_SLOT);

  // MEMORY INPUTS
  // The sequencer has the port while it issues, and an AXI access is only offered outside an update.
  always @(posedge clk) begin
    if (!reset_n) begin
      ram_enable <= 8'd0;
      ram_write <= 1'b0;
    end else if (issue_active) begin
      ram_enable <= 8'd1 << issue_lane;
      ram_write <= 1'b0;
    end else if (access) begin
      ram_enable <= 8'd1 << access_antenna;
      ram_write <= access_write;
    end else begin
      ram_enable <= 8'd0;
      ram_write <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (issue_active) begin
      ram_address <= slot_ram_address;
    end else if (access) begin
      ram_address <= access_word;
      ram_write_data <= access_data;
    end
  end

  // READ WORD
  // A read register holds zero except in the cycle after its read, and one memory is read at a time.
  always @* begin
    read_word = 64'd0;
    for (index = 0; index < 8; index = index + 1) begin
      read_word = read_word | ram_read_words[index * 64 +: 64];
    end
  end

  // SLOT TAGS
  always @(posedge clk) begin
    if (!reset_n) begin
      issued_valid <= 1'b0;
      reading_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      issued_valid <= issue_active;
      reading_valid <= issued_valid;
      read_valid <= reading_valid;
    end
  end

  always @(posedge clk) begin
    issued_last <= (issue_lane == 3'd7) && (issue_slot == LAST_SLOT);
    issued_lane <= issue_lane;
    issued_address <= slot_write_address;
    issued_pass <= !slot_coefficient;
    issued_high <= (issue_slot == SECOND_THRESHOLD_SLOT);
    reading_last <= issued_last;
    reading_lane <= issued_lane;
    reading_address <= issued_address;
    reading_pass <= issued_pass;
    reading_high <= issued_high;
    read_last <= reading_last;
    read_lane <= reading_lane;
    read_address <= reading_address;
    read_pass <= reading_pass;
    read_high <= reading_high;
    read_power <= power_latched[reading_lane * 16 +: 16];
  end

  // WEIGHTING
  weighting_unit u_weighting (
    .clk(clk),
    .reset_n(reset_n),
    .in_valid(read_valid),
    .in_last(read_last),
    .in_lane(read_lane),
    .in_address(read_address),
    .in_pass(read_pass),
    .in_high(read_high),
    .in_word(read_word),
    .in_power(read_power),
    .in_reference(reference_latched),
    .coef_we(coef_we),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .write_last(write_last)
  );

  // SWAP DISTRIBUTION
  // Three equal stages from the decision to the lane pins, so a strobe loaded on edge f reaches every lane's input register on edge f + 4.
  always @(posedge clk) begin
    if (!reset_n) begin
      swap_fire <= 1'b0;
      swap_middle <= 1'b0;
      swap <= 8'd0;
      done_fire <= 1'b0;
      done_middle <= 1'b0;
    end else begin
      swap_fire <= fire;
      swap_middle <= swap_fire;
      swap <= {8{swap_middle}};
      done_fire <= fire & ~drop_done;
      done_middle <= done_fire;
    end
  end

  // EVENTS
  // Each event is raised on the edge that completes its action, and never on an edge that resets the sequencer.
  event_hold u_latch (
    .clk(clk),
    .locked(locked),
    .cfg_edge(cfg_edge),
    .set(latch_load),
    .held(latch_held)
  );

  event_hold u_update_done (
    .clk(clk),
    .locked(locked),
    .cfg_edge(cfg_edge),
    .set(done_middle & reset_n),
    .held(update_done_held)
  );

  // Up to two triggers can be ignored between cfg edges, and the count is handed over like an event.
  assign ignored_counted = reset_n ? ignored : 2'd0;

  always @(posedge clk) begin
    if (!locked) begin
      ignored_held <= 2'd0;
    end else if (cfg_edge) begin
      ignored_held <= ignored_held + ignored_counted;
    end else begin
      ignored_held <= ignored_counted;
    end
  end

endmodule
