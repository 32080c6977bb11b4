// Core-side execution of AXI accesses to the coefficient and capture memories.
module memory_access (
  input clk,
  input locked,
  input cfg_edge,

  // REQUEST FROM THE SLAVE
  input request,
  input request_write,
  input [1:0] request_target,
  input [1:0] request_select,

  // MEMORY OWNERS
  input update_busy,
  input capture_busy,
  output coefficient_access,
  output capture_access,
  input [63:0] coefficient_word,     // merged read word of the coefficient memories
  input [127:0] capture_in_word,
  input [127:0] capture_out_word,

  // COMPLETION
  output done,
  output reg [31:0] read_data,
  output reg idle
);

  localparam TARGET_COEFFICIENT = 2'd0;
  localparam TARGET_CAPTURE_IN = 2'd1;

  reg pending;
  reg issued;
  reg memory_cycle;
  reg read_cycle;

  reg access_write;
  reg [1:0] access_target;
  reg [1:0] access_select;

  wire take;
  wire target_free;
  wire issue;
  wire [31:0] coefficient_half;
  wire [127:0] capture_word;
  wire [31:0] capture_sample;

  // TAKE AND WAIT
  assign take = request & cfg_edge & locked;
  assign target_free = (access_target == TARGET_COEFFICIENT) ? !update_busy : !capture_busy;
  assign issue = pending & target_free;

  assign coefficient_access = issue & (access_target == TARGET_COEFFICIENT);
  assign capture_access = issue & (access_target != TARGET_COEFFICIENT);

  // The read selection uses these copies rather than the slave's address
  // register, whose bits fan out across the band.
  always @(posedge clk) begin
    if (take) begin
      access_write <= request_write;
      access_target <= request_target;
      access_select <= request_select;
    end
  end

  always @(posedge clk) begin
    if (!locked) begin
      pending <= 1'b0;
    end else begin
      pending <= take | (pending & !issue);
    end
  end

  // IN FLIGHT
  // Memory inputs are loaded on the issue edge, the macro works on the next and its read register on the one after.
  always @(posedge clk) begin
    if (!locked) begin
      issued <= 1'b0;
      memory_cycle <= 1'b0;
      read_cycle <= 1'b0;
    end else begin
      issued <= issue;
      memory_cycle <= issued;
      read_cycle <= memory_cycle;
    end
  end

  // READ DATA
  assign coefficient_half = access_select[0] ? coefficient_word[63:32] : coefficient_word[31:0];
  assign capture_word = (access_target == TARGET_CAPTURE_IN) ? capture_in_word : capture_out_word;
  assign capture_sample = capture_word[access_select * 32 +: 32];

  always @(posedge clk) begin
    if (read_cycle && !access_write) begin
      read_data <= (access_target == TARGET_COEFFICIENT) ? coefficient_half : capture_sample;
    end
  end

  // COMPLETION EVENT
  event_hold u_done (
    .clk(clk),
    .locked(locked),
    .cfg_edge(cfg_edge),
    .set(read_cycle),
    .held(done)
  );

  // IDLE REPORT
  always @(posedge clk) begin
    if (!locked) begin
      idle <= 1'b0;
    end else begin
      idle <= !(take || pending || issued || memory_cycle || read_cycle || done);
    end
  end

endmodule
