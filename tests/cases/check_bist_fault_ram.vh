// Faulty single-port RAM body

   output reg [BITS-1:0]    rd_out;
   input      [7:0]         addr_in;
   input                    we_in;
   input      [BITS-1:0]    wd_in;
   input                    clk;
   input                    ce_in;

   localparam [7:0] STUCK_WORD     = 8'd37;
   localparam       STUCK_BIT      = BITS - 3;
   localparam [7:0] AGGRESSOR_WORD = 8'd12;
   localparam [7:0] VICTIM_WORD    = 8'd13;
   localparam       COUPLED_BIT    = 3;
   localparam       BRIDGE_LOW     = 2;
   localparam       BRIDGE_HIGH    = 3;
   localparam       FAR_LOW        = BITS / 2 - 1;
   localparam       FAR_HIGH       = BITS - 1;
   localparam [7:0] PAIR_WORD      = 8'd201;
   localparam       AGGRESSOR_BIT  = 17;
   localparam       VICTIM_BIT     = 21;
   localparam [7:0] RETENTION_WORD = 8'd90;
   localparam       RETENTION_BIT  = 5;

   reg    [BITS-1:0] mem [0:255];
   reg               faulty;
   string            kind;
   string            target;
   string            path;
   integer           j;
   longint           cycle;
   longint           written_at;
   longint           retention_cycles;

   // pick the fault from the plusargs
   initial begin
      faulty = 1'b0;
      kind = "none";
      target = "";
      path = $sformatf("%m");
      cycle = 0;
      written_at = 0;
      if (!$value$plusargs("retention_cycles=%d", retention_cycles))
         retention_cycles = 30000;
      if ($value$plusargs("fault_macro=%s", target) && $value$plusargs("fault_kind=%s", kind)) begin
         for (j = 0; j + target.len() <= path.len(); j = j + 1)
            if (path.substr(j, j + target.len() - 1) == target)
               faulty = 1'b1;
      end
      if (faulty)
         $display("fault: %s in %s", kind, path);
   end

   // An address fault holds decoder line 6 at zero, so each upper word aliases a lower one.
   function [7:0] decode(input [7:0] address);
      decode = (faulty && kind == "address") ? (address & 8'hBF) : address;
   endfunction

   // Bridged bits read as their AND when they differ. The far pair differs only in the top
   // bit of the bit index, so only the last stripe background writes it apart.
   function [BITS-1:0] bridged(input [BITS-1:0] data, input integer low, input integer high);
      bridged = data;
      if (data[low] !== data[high]) begin
         bridged[low] = data[low] & data[high];
         bridged[high] = data[low] & data[high];
      end
   endfunction

   function [BITS-1:0] stored(input [7:0] address, input [BITS-1:0] data);
      stored = data;
      if (faulty && kind == "stuck0" && address == STUCK_WORD)
         stored[STUCK_BIT] = 1'b0;
      if (faulty && kind == "stuck1" && address == STUCK_WORD)
         stored[STUCK_BIT] = 1'b1;
      if (faulty && kind == "bridge")
         stored = bridged(data, BRIDGE_LOW, BRIDGE_HIGH);
      if (faulty && kind == "far_bridge")
         stored = bridged(data, FAR_LOW, FAR_HIGH);
   endfunction

   // A write that raises the aggressor bit also sets the victim bit of the same word. Solid
   // data writes the victim to 1 at the same time, so only a stripe that puts the two bits
   // in opposite states shows it (bits 17 and 21 differ only in bit 2 of the index).
   function [BITS-1:0] written(input [7:0] address, input [BITS-1:0] data);
      written = stored(address, data);
      if (faulty && kind == "bit_coupling" && address == PAIR_WORD
          && mem[PAIR_WORD][AGGRESSOR_BIT] === 1'b0 && data[AGGRESSOR_BIT] === 1'b1)
         written[VICTIM_BIT] = 1'b1;
   endfunction

   always @(posedge clk) begin
      cycle = cycle + 1;

      // A retention fault lets a stored 1 decay to 0 once its word has gone unwritten for
      // retention_cycles. A write in the same cycle comes later and wins.
      if (faulty && kind == "retention" && cycle - written_at > retention_cycles
          && mem[RETENTION_WORD][RETENTION_BIT] === 1'b1)
         mem[RETENTION_WORD][RETENTION_BIT] <= 1'b0;

      if (ce_in) begin
         if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
            for (j = 0; j < 256; j = j + 1)
               mem[j] <= 'x;
            $display("warning: ce_in=1, we_in is %b, addr_in = %x in %m", we_in, addr_in);
         end
         else if (we_in) begin
            mem[decode(addr_in)] <= written(decode(addr_in), wd_in);
            if (decode(addr_in) == RETENTION_WORD)
               written_at = cycle;
            // A rising write of the aggressor clears the victim bit in the next word.
            if (faulty && kind == "coupling" && decode(addr_in) == AGGRESSOR_WORD
                && mem[AGGRESSOR_WORD][COUPLED_BIT] === 1'b0 && wd_in[COUPLED_BIT] === 1'b1)
               mem[VICTIM_WORD][COUPLED_BIT] <= 1'b0;
         end
         rd_out <= stored(decode(addr_in), mem[decode(addr_in)]);
      end
      else begin
         rd_out <= 'x;
      end
   end
