// Reference model of the queues, line images and registers seen at the unit's ports
`timescale 1ns / 1ps

package visalia_ref_pkg;

  localparam int QUEUES = 256;
  localparam int LINES = 1024;

  // register map
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0004;
  localparam bit [15:0] REG_WINBASE = 16'h0100;
  localparam bit [15:0] REG_DROP_COMPACK = 16'h0104;
  localparam bit [15:0] REG_DROP_SNPRESP = 16'h0108;
  localparam bit [15:0] REG_DROP_RSP = 16'h010C;
  localparam bit [15:0] REG_DROP_POST = 16'h0110;
  localparam bit [15:0] REG_QUEUE_BASE = 16'h1000;
  localparam bit [31:0] ID_VALUE = 32'h5643_0001;

  // drop counters
  localparam int DROP_COMPACK = 0;
  localparam int DROP_SNPRESP = 1;
  localparam int DROP_RSP = 2;
  localparam int DROP_POST = 3;

  // request opcodes
  localparam bit [5:0] REQ_LCRD_RETURN = 6'h00;
  localparam bit [5:0] REQ_READ_SHARED = 6'h01;
  localparam bit [5:0] REQ_READ_CLEAN = 6'h02;
  localparam bit [5:0] REQ_READ_ONCE = 6'h03;
  localparam bit [5:0] REQ_EVICT = 6'h0D;
  localparam bit [5:0] REQ_READ_NOT_SHARED_DIRTY = 6'h26;

  typedef enum int {
    ANSWER_NONE,
    ANSWER_DATA_SHARED,
    ANSWER_DATA_ONCE,
    ANSWER_COMP_OK,
    ANSWER_COMP_ERROR
  } answer_e;

  typedef bit [511:0] line_image_t;

  function automatic bit is_sharing_read(bit [5:0] opcode);
    return opcode == REQ_READ_SHARED || opcode == REQ_READ_CLEAN || opcode == REQ_READ_NOT_SHARED_DIRTY;
  endfunction

  class ref_queue;
    bit [31:0] qcfg;
    bit enable;
    bit [9:0] base;
    int lines;
    int unsigned posts;

    function int ring_entries();
      return 4 * lines;
    endfunction

    // QSTAT fields PI, PHASE and ENABLE after n posts since the enable
    function bit [11:0] qstat_after(int unsigned n);
      int unsigned pass;
      bit [9:0] pi;
      if (!enable)
        return 12'h0;
      pass = n / ring_entries();
      pi = 10'(n % ring_entries());
      return {enable, ~pass[0], pi};
    endfunction
  endclass

  // Every image a line has held, oldest first. A line that no enable has
  // cleared since power-up has no history; its first clear puts a placeholder
  // at index 0 that stands for whatever the SRAM held before.
  class ref_line;
    line_image_t image[$];
    bit unknown_start;
    bit exact;
    int owner;
  endclass

  class visalia_ref;
    ref_queue queue[QUEUES];
    ref_line line[LINES];
    bit [31:0] winbase;
    int drop_low[4];
    int drop_high[4];

    function new();
      for (int q = 0; q < QUEUES; q++)
        queue[q] = new();
      for (int g = 0; g < LINES; g++) begin
        line[g] = new();
        line[g].owner = -1;
      end
      core_reset();
    endfunction

    // core reset and sweep
    function void core_reset();
      foreach (queue[q]) begin
        queue[q].qcfg = 0;
        queue[q].enable = 0;
        queue[q].posts = 0;
      end
      foreach (line[g]) begin
        line[g].exact = 0;
        line[g].owner = -1;
      end
      winbase = 0;
      foreach (drop_low[i]) begin
        drop_low[i] = 0;
        drop_high[i] = 0;
      end
    endfunction

    // addresses
    function bit in_window(bit [47:0] address);
      return address[47:16] == winbase;
    endfunction

    function bit [47:0] line_address(int g);
      return {winbase, 10'(g), 6'b0};
    endfunction

    function answer_e answer(bit [5:0] opcode, bit [47:0] address);
      case (opcode)
        REQ_LCRD_RETURN: return ANSWER_NONE;
        REQ_READ_SHARED, REQ_READ_CLEAN, REQ_READ_NOT_SHARED_DIRTY:
          return in_window(address) ? ANSWER_DATA_SHARED : ANSWER_COMP_ERROR;
        REQ_READ_ONCE: return in_window(address) ? ANSWER_DATA_ONCE : ANSWER_COMP_ERROR;
        REQ_EVICT: return in_window(address) ? ANSWER_COMP_OK : ANSWER_COMP_ERROR;
        default: return ANSWER_COMP_ERROR;
      endcase
    endfunction

    // drop counters
    function void count_drop(int counter, bit certain);
      if (drop_high[counter] < 16'hFFFF)
        drop_high[counter]++;
      if (certain && drop_low[counter] < 16'hFFFF)
        drop_low[counter]++;
    endfunction

    function void clear_drop(int counter);
      drop_low[counter] = 0;
      drop_high[counter] = 0;
    endfunction

    function bit drop_matches(int counter, bit [31:0] value);
      return value[31:16] == 0 && int'(value[15:0]) >= drop_low[counter] && int'(value[15:0]) <= drop_high[counter];
    endfunction

    // queue setup
    function void qcfg_write(int q, bit [31:0] value);
      ref_queue rq = queue[q];
      rq.qcfg = value & 32'h8003_FFFF;
      rq.enable = value[31];
      if (!value[31])
        return;
      rq.base = value[9:0];
      rq.lines = int'(value[17:10]) + 1;
      rq.posts = 0;
      for (int i = 0; i < rq.lines; i++) begin
        ref_line rl = line[(int'(rq.base) + i) % LINES];
        if (rl.image.size() == 0) begin
          rl.unknown_start = 1;
          rl.image.push_back('0);
        end
        rl.image.push_back('0);
        rl.exact = 1;
        rl.owner = q;
      end
    endfunction

    function int queue_line(int q, int i);
      return (int'(queue[q].base) + i) % LINES;
    endfunction

    // Posts in the order the unit takes them. Returns 0 for a post that the
    // unit drops because its queue is disabled.
    function bit post(int q, bit [127:0] entry, output int g, output int word);
      ref_queue rq = queue[q];
      int unsigned slot;
      int unsigned pass;
      line_image_t next;
      g = -1;
      word = -1;
      if (!rq.enable) begin
        count_drop(DROP_POST, 1);
        return 0;
      end
      slot = rq.posts % rq.ring_entries();
      pass = rq.posts / rq.ring_entries();
      g = (int'(rq.base) + int'(slot / 4)) % LINES;
      word = int'(slot % 4);
      entry[127] = ~pass[0];
      next = line[g].image[$];
      next[128 * word +: 128] = entry;
      line[g].image.push_back(next);
      rq.posts++;
      return 1;
    endfunction

    // line images
    function bit known(int g);
      return line[g].image.size() != 0;
    endfunction

    function int last_version(int g);
      return line[g].image.size() - 1;
    endfunction

    function bit image_is(int g, int version, logic [511:0] image);
      if (line[g].unknown_start && version == 0)
        return 1;
      return image === line[g].image[version];
    endfunction

    // Oldest version at or after 'lowest' that the image can be, or -1.
    function int version_low(int g, logic [511:0] image, int lowest);
      for (int v = (lowest < 0 ? 0 : lowest); v < line[g].image.size(); v++)
        if (image_is(g, v, image))
          return v;
      return -1;
    endfunction

    function int version_high(int g, logic [511:0] image);
      for (int v = line[g].image.size() - 1; v >= 0; v--)
        if (image_is(g, v, image))
          return v;
      return -1;
    endfunction

    function line_image_t last_image(int g);
      return line[g].image[$];
    endfunction

    // register reads that have one right value
    function bit fixed_read(bit [15:0] address, output bit [31:0] value);
      int q;
      value = 0;
      if (address == REG_ID) begin
        value = ID_VALUE;
        return 1;
      end
      if (address == REG_WINBASE) begin
        value = winbase;
        return 1;
      end
      if (address >= REG_QUEUE_BASE && address[2:0] == 3'b000) begin
        q = int'(address - REG_QUEUE_BASE) / 8;
        if (q < QUEUES) begin
          value = queue[q].qcfg;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit mapped(bit [15:0] address);
      if (address[1:0] != 0)
        return 0;
      if (address == REG_ID || address == REG_STATUS || address == REG_WINBASE)
        return 1;
      if (address >= REG_DROP_COMPACK && address <= REG_DROP_POST)
        return 1;
      return address >= REG_QUEUE_BASE && address < REG_QUEUE_BASE + 16'(8 * QUEUES);
    endfunction

    function bit core_domain(bit [15:0] address);
      return address != REG_ID && address != REG_STATUS;
    endfunction

    // register writes that the unit carried out
    function void register_write(bit [15:0] address, bit [31:0] value);
      int q;
      case (address)
        REG_WINBASE: winbase = value;
        REG_DROP_COMPACK: clear_drop(DROP_COMPACK);
        REG_DROP_SNPRESP: clear_drop(DROP_SNPRESP);
        REG_DROP_RSP: clear_drop(DROP_RSP);
        REG_DROP_POST: clear_drop(DROP_POST);
        default: begin
          if (address >= REG_QUEUE_BASE && address[2:0] == 3'b000) begin
            q = int'(address - REG_QUEUE_BASE) / 8;
            qcfg_write(q, value);
          end
        end
      endcase
    endfunction
  endclass

endpackage
