// Register file, table window and run control on the core clock.
module cpr_registers (
  input  logic        clk,
  input  logic        reset,

  // request handshake
  input  logic        request,
  input  logic        request_write,
  input  logic [12:2] request_address,
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  output logic        acknowledge,
  output logic [1:0]  response,
  output logic [31:0] read_data,

  // pipeline
  input  logic        taken,             // the input register takes a cycle at this edge
  input  logic        taken_strobe,      // the input register took a cycle at the last edge
  input  logic        dropped_strobe,    // eq_valid was high at the last edge and not taken out of reset
  input  logic [11:0] phase_x,
  input  logic [11:0] phase_y,
  input  logic [95:0] taps,
  output logic        run,
  output logic        adapt,
  output logic [3:0]  step,
  output logic [6:0]  decision_level,
  output logic        stopped,

  // tap load
  output logic        tap_write,
  output logic [1:0]  tap_select,
  output logic [23:0] tap_value,         // {imaginary, real}

  // table window
  output logic [3:0]  table_enable,      // ATAN_X, ATAN_Y, ROT_X, ROT_Y
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic [31:0] table_read_data [4]
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [31:0] IDENTIFIER = 32'h5343_0001;

  logic        start;
  logic        table_access;
  logic [9:0]  word;
  logic        tap_access;
  logic        register_hit;
  logic        mapped;
  logic        refused;
  logic        accepted;
  logic        register_write;
  logic [1:0]  access_response;
  logic [31:0] register_value;
  logic [11:0] tap_real;
  logic [11:0] tap_imag;

  logic        run_next;
  logic [5:0]  drain;
  logic [31:0] taken_count;
  logic [31:0] drop_count;
  logic        table_read_pending;
  logic [1:0]  table_read_select;
  logic [31:0] register_read_data;

  // HANDSHAKE
  // The core answers one cycle after it sees a request, so the slave finds the answer at its next edge.
  always_ff @(posedge clk)
    if (reset)
      acknowledge <= 1'b0;
    else
      acknowledge <= request;

  assign start = request & ~acknowledge & ~reset;

  // DECODE
  assign table_access = request_address[12];
  assign word = request_address[11:2];
  assign tap_access = ~table_access & (word[9:2] == 8'd2);

  always_comb
    case (word)
      10'd0, 10'd1, 10'd2, 10'd3, 10'd4, 10'd8, 10'd9, 10'd10, 10'd11, 10'd12, 10'd13, 10'd16, 10'd17:
        register_hit = 1'b1;
      default:
        register_hit = 1'b0;
    endcase

  assign mapped = table_access | register_hit;

  assign refused = ((table_access | tap_access & request_write) & ~stopped) | (table_access & request_write & (request_strobe != 4'hF));
  assign access_response = ~mapped ? DECERR : refused ? SLVERR : OKAY;
  assign accepted = start & mapped & ~refused;
  assign register_write = accepted & request_write & ~table_access;

  // READ VALUES
  always_comb begin
    tap_real = taps[24*word[1:0] +: 12];
    tap_imag = taps[24*word[1:0]+12 +: 12];
  end

  always_comb
    case (word)
      10'd0:   register_value = IDENTIFIER;
      10'd1:   register_value = {30'd0, adapt, run};
      10'd2:   register_value = {31'd0, stopped};
      10'd3:   register_value = {28'd0, step};
      10'd4:   register_value = {25'd0, decision_level};
      10'd8, 10'd9, 10'd10, 10'd11:
        register_value = {{4{tap_imag[11]}}, tap_imag, {4{tap_real[11]}}, tap_real};
      10'd12:  register_value = {20'd0, phase_x};
      10'd13:  register_value = {20'd0, phase_y};
      10'd16:  register_value = taken_count;
      10'd17:  register_value = drop_count;
      default: register_value = '0;
    endcase

  // RESPONSE
  // Table data goes to the slave straight from the memory, in the one cycle in which it is defined.
  always_ff @(posedge clk)
    if (reset) begin
      response           <= OKAY;
      register_read_data <= '0;
      table_read_pending <= 1'b0;
    end
    else begin
      if (start) begin
        response           <= access_response;
        register_read_data <= (accepted & ~request_write & ~table_access) ? register_value : 32'd0;
      end
      table_read_pending <= accepted & ~request_write & table_access;
    end

  always_ff @(posedge clk)
    if (start)
      table_read_select <= request_address[11:10];

  assign read_data = table_read_pending ? table_read_data[table_read_select] : register_read_data;

  // CONTROL REGISTERS
  assign run_next = (register_write & (word == 10'd1) & request_strobe[0]) ? request_data[0] : run;

  always_ff @(posedge clk)
    if (reset) begin
      run            <= 1'b1;
      adapt          <= 1'b1;
      step           <= 4'd6;
      decision_level <= 7'd90;
    end
    else begin
      run <= run_next;
      if (register_write & request_strobe[0])
        case (word)
          10'd1: adapt          <= request_data[1];
          10'd3: step           <= request_data[3:0];
          10'd4: decision_level <= request_data[6:0];
          default: ;
        endcase
    end

  // TAP LOAD
  assign tap_write = register_write & tap_access;
  assign tap_select = word[1:0];
  assign tap_value[7:0] = request_strobe[0] ? request_data[7:0] : tap_real[7:0];
  assign tap_value[11:8] = request_strobe[1] ? request_data[11:8] : tap_real[11:8];
  assign tap_value[19:12] = request_strobe[2] ? request_data[23:16] : tap_imag[7:0];
  assign tap_value[23:20] = request_strobe[3] ? request_data[27:24] : tap_imag[11:8];

  // TABLE WINDOW
  always_comb
    for (int index = 0; index < 4; index++)
      table_enable[index] = accepted & table_access & (request_address[11:10] == 2'(index));

  assign table_write = request_write;
  assign table_address = request_address[9:2];
  assign table_write_data = request_data;

  // STOP
  // STOPPED rises 37 cycles after the last taken cycle, when its tap update has reached the partitions.
  always_ff @(posedge clk)
    if (reset) begin
      drain   <= '0;
      stopped <= 1'b0;
    end
    else begin
      if (taken)
        drain <= 6'd36;
      else if (drain != 6'd0)
        drain <= drain - 6'd1;
      stopped <= ~run_next & ~taken & (drain == 6'd0);
    end

  // COUNTERS
  // Both count one cycle after the input register, away from the eq_valid input path.
  always_ff @(posedge clk)
    if (reset) begin
      taken_count <= '0;
      drop_count  <= '0;
    end
    else begin
      if (taken_strobe)
        taken_count <= taken_count + 32'd1;
      if (dropped_strobe)
        drop_count <= drop_count + 32'd1;
    end

endmodule
