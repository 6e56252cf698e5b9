module pta_config #(
  parameter int ENGINES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_valid,
  output logic                 cfg_ready,
  input  logic [127:0]         cfg_cmd,
  input  logic                 rb_valid,
  input  logic [7:0]           rb_tag,
  input  logic [7:0]           rb_conn,
  input  logic [3:0]           rb_status,
  input  logic                 overlong_event,
  input  logic [ENGINES-1:0]   unframe_event,
  output logic                 cf_valid,
  input  logic                 cf_ready,
  output pta_pkg::desc_t       cf_desc
);

  import pta_pkg::*;

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [7:0] tag;
    logic [7:0] conn;
    logic [3:0] status;
    logic [31:0] data;
  } entry_t;

  logic [31:0] scratch;
  logic [31:0] overlong_count;
  logic [31:0] unframed_count;
  logic [2:0] unframed_step;
  logic [2:0] unframed_step_late;
  logic [16:0] unframed_low_sum;
  logic [15:0] unframed_low;
  logic [15:0] unframed_high;
  logic [15:0] unframed_high_next;
  logic unframed_high_full;

  logic [7:0] opcode;
  logic [7:0] register;
  logic [31:0] value;
  logic take_cmd;
  logic scratch_write;
  entry_t answer;
  entry_t rebind;

  entry_t [DEPTH-1:0] entry;
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] used;
  logic [1:0] pushes;
  logic pop;

  assign opcode = cfg_cmd[7:0];
  assign register = cfg_cmd[31:24];
  assign value = cfg_cmd[63:32];

  // One slot stays free for a rebind completion, because those are never held back.
  assign cfg_ready = (used <= 3'(DEPTH - 2));
  assign take_cmd = cfg_valid && cfg_ready;

  // command decode
  always_comb begin
    answer.tag = cfg_cmd[15:8];
    answer.conn = cfg_cmd[23:16];
    answer.status = 4'(CPL_OK);
    answer.data = '0;
    scratch_write = 1'b0;
    if (opcode == OP_REG_WRITE) begin
      if (register == REG_SCRATCH) begin
        scratch_write = 1'b1;
      end else if (register != REG_PI_CONTROL && register != REG_PI_APP_TAG) begin
        answer.status = 4'(CPL_BAD_REGISTER);
      end
    end else if (opcode == OP_REG_READ) begin
      case (register)
        REG_ID: answer.data = ID_VALUE;
        REG_ENGINES: answer.data = 32'(ENGINES);
        REG_SCRATCH: answer.data = scratch;
        REG_OVERLONG_COUNT: answer.data = overlong_count;
        REG_UNFRAMED_COUNT: answer.data = unframed_count;
        REG_PI_CONTROL: answer.data = '0;
        REG_PI_APP_TAG: answer.data = '0;
        default: answer.status = 4'(CPL_BAD_REGISTER);
      endcase
    end else begin
      answer.status = 4'(CPL_BAD_OPCODE);
    end
  end

  assign rebind.tag = rb_tag;
  assign rebind.conn = rb_conn;
  assign rebind.status = rb_status;
  assign rebind.data = '0;

  // registers
  always_comb begin
    unframed_step = '0;
    for (int e = 0; e < ENGINES; e++) begin
      unframed_step = unframed_step + 3'(unframe_event[e]);
    end
  end

  // The event count is registered before the add to keep the carry chain off the input path.
  // The upper half keeps its successor and whether it is all ones in registers, so that a carry
  // out of the lower half only selects them.
  assign unframed_low_sum = 17'(unframed_low) + 17'(unframed_step_late);
  assign unframed_count = {unframed_high, unframed_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
      overlong_count <= '0;
      unframed_low <= '0;
      unframed_high <= '0;
      unframed_high_next <= 16'd1;
      unframed_high_full <= 1'b0;
      unframed_step_late <= '0;
    end else begin
      unframed_step_late <= unframed_step;
      if (take_cmd && scratch_write) begin
        scratch <= value;
      end
      if (overlong_event && overlong_count != '1) begin
        overlong_count <= overlong_count + 32'd1;
      end

      // saturating count
      if (!unframed_low_sum[16]) begin
        unframed_low <= unframed_low_sum[15:0];
      end else if (unframed_high_full) begin
        unframed_low <= '1;
      end else begin
        unframed_low <= unframed_low_sum[15:0];
        unframed_high <= unframed_high_next;
        unframed_high_next <= unframed_high_next + 16'd1;
        unframed_high_full <= (unframed_high_next == '1);
      end
    end
  end

  // completion queue
  assign pushes = 2'(take_cmd) + 2'(rb_valid);
  assign pop = cf_valid && cf_ready;
  assign cf_valid = (used != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      write_index <= '0;
      read_index <= '0;
      used <= '0;
    end else begin
      if (take_cmd) begin
        entry[write_index] <= answer;
      end
      if (rb_valid) begin
        entry[write_index + 2'(take_cmd)] <= rebind;
      end
      write_index <= write_index + pushes;
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      used <= used + 3'(pushes) - 3'(pop);
    end
  end

  always_comb begin
    cf_desc = '0;
    cf_desc.kind = KIND_COMPLETION;
    cf_desc.conn = entry[read_index].conn;
    cf_desc.flags = entry[read_index].tag;
    cf_desc.length = 12'(entry[read_index].status);
    cf_desc.info = 64'(entry[read_index].data);
  end

endmodule
