// ============================================================================
// odc_sram_fault.sv : SRAM macro models with one injected fault
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Census of the model instances
// ============================================================================

package odc_sram_fault_pkg;

  int models      = 0;
  int watched     = 0;
  int armed       = 0;
  int activations = 0;
  int accesses    = 0;
  int violations  = 0;

  // test accesses of each memory and port, and the span of them
  int      bist_reads  [5][2];
  int      bist_writes [5][2];
  realtime bist_first  [5] = '{default: -1.0};
  realtime bist_last   [5] = '{default: -1.0};

  // a test write on each port waits for the next edge
  bit      write_pending [5][2];

  // Set by a testbench while a memory test may run. A macro without test
  // pins counts its accesses in that time as test accesses, and outside it
  // expects its enables at their functional values.
  bit      testing = 1'b0;

  // latest edge with an unknown enable or BIST_EN
  realtime last_unknown = -1.0;

  // clock edges of each memory, either pin set
  int      clock_edges [5];

  function automatic void clear_counts();
    for (int memory = 0; memory < 5; memory++) begin
      bist_first[memory] = -1.0;
      bist_last[memory]  = -1.0;
      for (int port = 0; port < 2; port++) begin
        bist_reads[memory][port]  = 0;
        bist_writes[memory][port] = 0;
      end
    end
  endfunction

endpackage

// ============================================================================
// Array, ports and fault
// ============================================================================
// Port 0 is A and port 1 is B. The memory index is taken from the instance
// path, so the same model serves the RTL and a flattened netlist.

module odc_sram_fault_core #(
  parameter int ADDR_BITS = 8,
  parameter int BITS      = 32,
  parameter int PORTS     = 1,
  parameter bit TEST_PINS = 1'b1
) (
  input  logic [PORTS-1:0]                clk,
  input  logic [PORTS-1:0]                men,
  input  logic [PORTS-1:0]                wen,
  input  logic [PORTS-1:0]                ren,
  input  logic [PORTS-1:0][ADDR_BITS-1:0] addr,
  input  logic [PORTS-1:0][BITS-1:0]      din,
  input  logic [PORTS-1:0][BITS-1:0]      bm,
  input  logic [PORTS-1:0]                bist_clk,
  input  logic [PORTS-1:0]                bist_en,
  input  logic [PORTS-1:0]                bist_men,
  input  logic [PORTS-1:0]                bist_wen,
  input  logic [PORTS-1:0]                bist_ren,
  input  logic [PORTS-1:0][ADDR_BITS-1:0] bist_addr,
  input  logic [PORTS-1:0][BITS-1:0]      bist_din,
  input  logic [PORTS-1:0][BITS-1:0]      bist_bm,
  output logic [PORTS-1:0][BITS-1:0]      dout
);

  import odc_sram_fault_pkg::*;

  localparam int WORDS = 1 << ADDR_BITS;

  typedef enum int {
    NONE, STUCK0, STUCK1, NO_RISE, NO_FALL, COUPLE_FLIP, COUPLE_FORCE, ALIAS, MASK, PORT_READ
  } kind_t;

  localparam string MEMORY_NAMES [5] = '{"u_tot_i", "u_tot_q", "u_strip0", "u_strip1", "u_avg"};

  logic [BITS-1:0] cells     [WORDS];
  logic [BITS-1:0] read_data [PORTS];

  string name        = "?";
  int    index       = -1;
  kind_t kind        = NONE;
  int    fault_addr  = -1;
  int    fault_bit   = -1;
  int    fault_other = -1;
  int    fault_value = 0;
  int    fault_port  = -1;
  bit    monitor     = 1'b0;

  // ==========================================================================
  // Set-up from the plusargs
  // ==========================================================================

  function automatic int memory_index(input string path);
    for (int memory = 0; memory < 5; memory++) begin
      int length = MEMORY_NAMES[memory].len();
      for (int at = 0; at + length <= path.len(); at++)
        if (path.substr(at, at + length - 1) == MEMORY_NAMES[memory]) return memory;
    end
    return -1;
  endfunction

  function automatic kind_t kind_of(input string text);
    case (text)
      "none":         return NONE;
      "stuck0":       return STUCK0;
      "stuck1":       return STUCK1;
      "no_rise":      return NO_RISE;
      "no_fall":      return NO_FALL;
      "couple_flip":  return COUPLE_FLIP;
      "couple_force": return COUPLE_FORCE;
      "alias":        return ALIAS;
      "mask":         return MASK;
      "port_read":    return PORT_READ;
      default:        $fatal(1, "sram model: unknown +fault=%s", text);
    endcase
    return NONE;
  endfunction

  initial begin : set_up
    string text;
    string port_text;
    int    target;

    index = memory_index($sformatf("%m"));
    if (index >= 0) name = MEMORY_NAMES[index];
    monitor = $test$plusargs("no_memory_access");
    models++;
    if (monitor) watched++;

    if (!$value$plusargs("fault=%s", text)) text = "none";
    if (!$value$plusargs("fault_mem=%d", target)) target = -1;

    if (kind_of(text) != NONE && target == index && index >= 0) begin
      kind = kind_of(text);
      if (!$value$plusargs("fault_addr=%d", fault_addr)) fault_addr = -1;
      if (!$value$plusargs("fault_bit=%d", fault_bit))   fault_bit  = -1;
      if (!$value$plusargs("fault_other=%d", fault_other)) fault_other = -1;
      if (!$value$plusargs("fault_value=%d", fault_value)) fault_value = 0;
      if ($value$plusargs("fault_port=%s", port_text)) begin
        if (port_text == "A")      fault_port = 0;
        else if (port_text == "B") fault_port = 1;
        else $fatal(1, "sram model %s: +fault_port=%s is neither A nor B", name, port_text);
      end

      // a fault that this memory cannot hold stops the run
      if (fault_addr < 0 || fault_addr >= WORDS)
        $fatal(1, "sram model %s: fault address %0d outside 0..%0d", name, fault_addr, WORDS - 1);
      if (kind != ALIAS && (fault_bit < 0 || fault_bit >= BITS))
        $fatal(1, "sram model %s: fault bit %0d outside 0..%0d", name, fault_bit, BITS - 1);
      if ((kind == COUPLE_FLIP || kind == COUPLE_FORCE || kind == ALIAS)
          && (fault_other < 0 || fault_other >= WORDS || fault_other == fault_addr))
        $fatal(1, "sram model %s: second address %0d unusable", name, fault_other);
      if (fault_port >= PORTS)
        $fatal(1, "sram model %s: no port B", name);
      if (kind == MASK && !TEST_PINS)
        $fatal(1, "sram model %s: no bit mask", name);
      if (kind == PORT_READ && fault_port < 0)
        $fatal(1, "sram model %s: a read fault needs +fault_port", name);
      if (fault_value != 0 && fault_value != 1)
        $fatal(1, "sram model %s: fault value %0d is not a bit", name, fault_value);

      if (kind == STUCK0 && fault_port < 0) cells[fault_addr][fault_bit] = 1'b0;
      if (kind == STUCK1 && fault_port < 0) cells[fault_addr][fault_bit] = 1'b1;
      armed++;
      $display("sram model %s: fault %s address %0d bit %0d second address %0d value %0d port %s",
               name, text, fault_addr, fault_bit, fault_other, fault_value,
               (fault_port < 0) ? "any" : (fault_port == 0) ? "A" : "B");
    end else begin
      $display("sram model %s: no fault%s", name, monitor ? ", access monitor on" : "");
    end
  end

  // ==========================================================================
  // Cells
  // ==========================================================================

  function automatic void activated();
    activations++;
  endfunction

  // A fault with a port acts on that port's accesses alone, as a fault of
  // its decoder, write driver or sense amplifier would
  function automatic bit on_port(input int port);
    return fault_port < 0 || fault_port == port;
  endfunction

  // Stuck and transition faults act on the one cell as it is written
  function automatic logic [BITS-1:0] settle(input int port, input int word, input logic [BITS-1:0] value);
    logic [BITS-1:0] result;

    result = value;
    if (word == fault_addr && on_port(port)) begin
      case (kind)
        STUCK0:  result[fault_bit] = 1'b0;
        STUCK1:  result[fault_bit] = 1'b1;
        NO_RISE: if (cells[word][fault_bit] === 1'b0 && value[fault_bit] === 1'b1) result[fault_bit] = 1'b0;
        NO_FALL: if (cells[word][fault_bit] === 1'b1 && value[fault_bit] === 1'b0) result[fault_bit] = 1'b1;
        default: ;
      endcase
      if (result !== value) activated();
    end
    return result;
  endfunction

  // Cells change after the edge, so the other port reads the old word
  task automatic store(input int port, input logic [ADDR_BITS-1:0] address, input logic [BITS-1:0] data,
                       input logic [BITS-1:0] mask, output logic [BITS-1:0] stored);
    logic [BITS-1:0] write_mask;
    logic [BITS-1:0] victim;
    int              word;

    stored = 'x;
    if ($isunknown(address)) begin
      spoil(address);
      return;
    end
    word       = int'(address);
    write_mask = mask;
    if (kind == MASK && word == fault_addr && (fault_port < 0 || fault_port == port)
        && write_mask[fault_bit] !== 1'b1) begin
      write_mask[fault_bit] = 1'b1;
      activated();
    end

    stored = settle(port, word, (cells[word] & ~write_mask) | (data & write_mask));
    cells[word] <= stored;

    // an aliased word takes the same write
    if (kind == ALIAS && on_port(port) && (word == fault_addr || word == fault_other)) begin
      int partner = (word == fault_addr) ? fault_other : fault_addr;
      cells[partner] <= (cells[partner] & ~write_mask) | (data & write_mask);
      activated();
    end

    // a write to the aggressor flips or forces the victim bit
    if ((kind == COUPLE_FLIP || kind == COUPLE_FORCE) && on_port(port) && word == fault_other) begin
      victim = cells[fault_addr];
      if (kind == COUPLE_FLIP) victim[fault_bit] = ~victim[fault_bit];
      else                     victim[fault_bit] = 1'(fault_value);
      cells[fault_addr] <= victim;
      activated();
    end
  endtask

  function automatic logic [BITS-1:0] fetch(input int port, input logic [ADDR_BITS-1:0] address);
    logic [BITS-1:0] value;
    int              word;

    if ($isunknown(address)) return 'x;
    word  = int'(address);
    value = cells[word];
    if (word == fault_addr) begin
      if (kind == STUCK0 && on_port(port)) value[fault_bit] = 1'b0;
      if (kind == STUCK1 && on_port(port)) value[fault_bit] = 1'b1;
      if (kind == PORT_READ && port == fault_port && value[fault_bit] !== 1'(fault_value)) begin
        value[fault_bit] = 1'(fault_value);
        activated();
      end
    end
    return value;
  endfunction

  task automatic spoil(input logic [ADDR_BITS-1:0] address);
    if ($isunknown(address)) begin
      for (int word = 0; word < WORDS; word++) cells[word] <= 'x;
    end else begin
      cells[int'(address)] <= 'x;
      if (kind == ALIAS && (int'(address) == fault_addr || int'(address) == fault_other)) begin
        cells[fault_addr]  <= 'x;
        cells[fault_other] <= 'x;
      end
    end
  endtask

  // ==========================================================================
  // Operations, as the datasheet's operation tables give them
  // ==========================================================================
  // An unknown enable spoils the word that it may write and the read data.

  task automatic operate(input int port, input bit bist, input logic enable, input logic write, input logic read,
                         input logic [ADDR_BITS-1:0] address, input logic [BITS-1:0] data,
                         input logic [BITS-1:0] mask);
    logic [BITS-1:0] written;

    if (enable === 1'b0) return;
    accesses++;

    // Without test pins a test access is told from a functional one by the
    // time and, for a write, by its data: every test write carries one of
    // the four backgrounds, and the function may write port B again as
    // soon as the test is done, before the testbench has seen it.
    if (!TEST_PINS)
      bist = testing && (write !== 1'b1 || data === '0 || data === '1 || data === {(BITS / 2){2'b01}}
                         || data === {(BITS / 2){2'b10}});
    if (bist && index >= 0 && (write === 1'b1 || read === 1'b1)) begin
      if (write === 1'b1) bist_writes[index][port]++;
      if (read === 1'b1)  bist_reads[index][port]++;
      if (bist_first[index] < 0.0) bist_first[index] = $realtime;
      bist_last[index] = $realtime;
    end
    if (enable !== 1'b1 || $isunknown(write)) begin
      if (write !== 1'b0) spoil(address);
      if (read !== 1'b0) read_data[port] <= 'x;
      return;
    end

    if (write) begin
      store(port, address, data, mask, written);
      if (read === 1'b1)      read_data[port] <= written;
      else if (read !== 1'b0) read_data[port] <= 'x;
    end else begin
      if (read === 1'b1)      read_data[port] <= fetch(port, address);
      else if (read !== 1'b0) read_data[port] <= 'x;
    end
  endtask

  // ==========================================================================
  // Access monitor and the BIST_EN rule
  // ==========================================================================
  // No access on either pin set at the edge before and the edge after a
  // change of BIST_EN. With +no_memory_access every access fails. An
  // unknown enable counts as an access.

  realtime last_edge   [PORTS];
  bit      last_access [PORTS];
  bit      en_changed  [PORTS];
  logic    known_en    [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      last_edge[port]   = -1.0;
      last_access[port] = 1'b0;
      en_changed[port]  = 1'b0;
      known_en[port]    = 1'bx;
    end
  end

  function automatic void violation(input int port, input string text);
    violations++;
    $error("sram model %s port %s: %s", name, (port == 0) ? "A" : "B", text);
  endfunction

  function automatic void edge_check(input int port);
    bit access;

    if (last_edge[port] == $realtime) return;
    last_edge[port] = $realtime;
    if (index >= 0) clock_edges[index]++;
    access = men[port] !== 1'b0 || bist_men[port] !== 1'b0;
    if ($isunknown({men[port], bist_men[port], bist_en[port]})) last_unknown = $realtime;
    if (monitor && access)
      violation(port, $sformatf("access with MEN %b BIST_MEN %b", men[port], bist_men[port]));

    // Without test pins the wrapper's select feeds every input. No access
    // writes and reads at once, and outside a test port A reads and port B
    // writes, as in operation.
    if (!TEST_PINS && men[port] === 1'b1) begin
      if (wen[port] === 1'b1 && ren[port] === 1'b1)
        violation(port, "MEN, WEN and REN high together");
      if (!testing && (wen[port] !== 1'(port) || ren[port] !== 1'(port == 0)))
        violation(port, $sformatf("WEN %b REN %b outside a test", wen[port], ren[port]));
    end
    if (en_changed[port] && access)
      violation(port, "access at the edge after a BIST_EN change");
    en_changed[port]  = 1'b0;
    last_access[port] = access;

    // a level set before the first edge counts as known from there
    if (known_en[port] === 1'bx && (bist_en[port] === 1'b0 || bist_en[port] === 1'b1))
      known_en[port] = bist_en[port];
  endfunction

  function automatic void en_check(input int port);
    logic now;

    now = bist_en[port];
    if (now !== 1'b0 && now !== 1'b1) return;
    if (known_en[port] !== 1'bx && now !== known_en[port]) begin
      if (last_edge[port] >= 0.0 && last_access[port])
        violation(port, "BIST_EN changed after an access at the edge before");
      en_changed[port] = 1'b1;
    end
    known_en[port] = now;
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================

  for (genvar port = 0; port < PORTS; port++) begin : ports

    assign dout[port] = read_data[port];

    always @(posedge clk[port]) begin
      edge_check(port);
      if (bist_en[port] === 1'b0) begin
        operate(port, 1'b0, men[port], wen[port], ren[port], addr[port], din[port], bm[port]);
      end else if (bist_en[port] !== 1'b1) begin
        // unknown pin selection
        if (men[port] !== 1'b0 || bist_men[port] !== 1'b0) read_data[port] <= 'x;
        if (men[port] !== 1'b0 && wen[port] !== 1'b0) spoil(addr[port]);
        if (bist_men[port] !== 1'b0 && bist_wen[port] !== 1'b0) spoil(bist_addr[port]);
      end
    end

    always @(posedge bist_clk[port]) begin
      edge_check(port);
      if (bist_en[port] === 1'b1)
        operate(port, 1'b1, bist_men[port], bist_wen[port], bist_ren[port], bist_addr[port], bist_din[port],
                bist_bm[port]);
    end

    always @(bist_en[port]) en_check(port);

    always @(men[port], wen[port], bist_men[port], bist_wen[port], bist_en[port], testing)
      if (index >= 0)
        write_pending[index][port] = TEST_PINS ? bist_en[port] === 1'b1 && bist_men[port] === 1'b1 && bist_wen[port] === 1'b1
                                               : testing && men[port] === 1'b1 && wen[port] === 1'b1;

  end

endmodule

// ============================================================================
// Macros
// ============================================================================

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  odc_sram_fault_core #(.ADDR_BITS(8), .BITS(32), .PORTS(1)) u_core (
    .clk       (A_CLK),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .din       (A_DIN),
    .bm        (A_BM),
    .bist_clk  (A_BIST_CLK),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .bist_din  (A_BIST_DIN),
    .bist_bm   (A_BIST_BM),
    .dout      (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  odc_sram_fault_core #(.ADDR_BITS(6), .BITS(64), .PORTS(1)) u_core (
    .clk       (A_CLK),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .din       (A_DIN),
    .bm        (A_BM),
    .bist_clk  (A_BIST_CLK),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .bist_din  (A_BIST_DIN),
    .bist_bm   (A_BIST_BM),
    .dout      (A_DOUT)
  );

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  logic [1:0][31:0] dout;

  assign A_DOUT = dout[0];
  assign B_DOUT = dout[1];

  odc_sram_fault_core #(.ADDR_BITS(8), .BITS(32), .PORTS(2)) u_core (
    .clk       ({B_CLK, A_CLK}),
    .men       ({B_MEN, A_MEN}),
    .wen       ({B_WEN, A_WEN}),
    .ren       ({B_REN, A_REN}),
    .addr      ({B_ADDR, A_ADDR}),
    .din       ({B_DIN, A_DIN}),
    .bm        ({B_BM, A_BM}),
    .bist_clk  ({B_BIST_CLK, A_BIST_CLK}),
    .bist_en   ({B_BIST_EN, A_BIST_EN}),
    .bist_men  ({B_BIST_MEN, A_BIST_MEN}),
    .bist_wen  ({B_BIST_WEN, A_BIST_WEN}),
    .bist_ren  ({B_BIST_REN, A_BIST_REN}),
    .bist_addr ({B_BIST_ADDR, A_BIST_ADDR}),
    .bist_din  ({B_BIST_DIN, A_BIST_DIN}),
    .bist_bm   ({B_BIST_BM, A_BIST_BM}),
    .dout      (dout)
  );

endmodule

// The derivative's strip macro has no test pins and no bit mask, so the
// wrapper's select drives its functional pins in a test as well
module RM_IHPSG13_2P_64x32_c2 (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [5:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT
);

  logic [1:0][31:0] dout;

  assign A_DOUT = dout[0];
  assign B_DOUT = dout[1];

  odc_sram_fault_core #(.ADDR_BITS(6), .BITS(32), .PORTS(2), .TEST_PINS(1'b0)) u_core (
    .clk       ({B_CLK, A_CLK}),
    .men       ({B_MEN, A_MEN}),
    .wen       ({B_WEN, A_WEN}),
    .ren       ({B_REN, A_REN}),
    .addr      ({B_ADDR, A_ADDR}),
    .din       ({B_DIN, A_DIN}),
    .bm        ({2{32'hFFFF_FFFF}}),
    .bist_clk  (2'b00),
    .bist_en   (2'b00),
    .bist_men  (2'b00),
    .bist_wen  (2'b00),
    .bist_ren  (2'b00),
    .bist_addr ('0),
    .bist_din  ('0),
    .bist_bm   ('0),
    .dout      (dout)
  );

endmodule
