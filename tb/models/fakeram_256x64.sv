// Tile buffer macro model with fault injection

module fakeram_256x64 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 64;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;
   parameter corrupt_mem_on_X_p = 1;

   output reg [BITS-1:0]   rd_out;
   input  [ADDR_WIDTH-1:0] addr_in;
   input                   we_in;
   input  [BITS-1:0]       wd_in;
   input                   clk;
   input                   ce_in;

   reg    [BITS-1:0]       mem [0:WORD_DEPTH-1];
   integer                 j;

   reg                     faulty;
   reg                     stuck_value;
   integer                 fault_word;
   integer                 fault_bit;
   string                  fault_macro;
   string                  fault_kind;
   string                  path;

   // Pick the fault from the plusargs. The instance is matched as part of its
   // path, which covers both the RTL hierarchy and the flat names of a netlist.
   initial begin
      faulty = 1'b0;
      stuck_value = 1'b0;
      fault_word = 37;
      fault_bit = BITS - 3;
      fault_macro = "";
      fault_kind = "stuck1";
      path = $sformatf("%m");
      void'($value$plusargs("fault_word=%d", fault_word));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_kind=%s", fault_kind));
      if ($value$plusargs("fault_macro=%s", fault_macro) && fault_macro.len() > 0)
         for (j = 0; j + fault_macro.len() <= path.len(); j = j + 1)
            if (path.substr(j, j + fault_macro.len() - 1) == fault_macro)
               faulty = 1'b1;
      if (faulty) begin
         if (fault_kind == "stuck0" || fault_kind == "stuck1")
            stuck_value = fault_kind == "stuck1";
         else
            $error("fault: unknown kind %s for %s", fault_kind, path);
         if (fault_word < 0 || fault_word >= WORD_DEPTH || fault_bit < 0 || fault_bit >= BITS)
            $error("fault: word %0d bit %0d lies outside %s", fault_word, fault_bit, path);
         $display("fault: %s at word %0d bit %0d in %s", fault_kind, fault_word, fault_bit, path);
      end
   end

   // A stuck cell holds its value whatever is written, so both ports see it.
   function [BITS-1:0] stored(input [ADDR_WIDTH-1:0] address, input [BITS-1:0] data);
      stored = data;
      if (faulty && address == fault_word[ADDR_WIDTH-1:0])
         stored[fault_bit] = stuck_value;
   endfunction

   always @(posedge clk) begin
      if (ce_in) begin
         if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= 'x;
            $display("warning: ce_in=1, we_in is %b, addr_in = %x in fakeram_256x64", we_in, addr_in);
         end
         else if (we_in) begin
            mem[addr_in] <= stored(addr_in, wd_in);
         end
         rd_out <= stored(addr_in, mem[addr_in]);
      end
      else begin
         // Reads fail while ce_in is low.
         rd_out <= 'x;
      end
   end

endmodule
