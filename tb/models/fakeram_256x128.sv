// ============================================================================
// fakeram_256x128.sv - behavioural model of the 256x128 SRAM macro
// ============================================================================

module fakeram_256x128
  import tm_tb_pkg::*;
(
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  // Stuck bits of this instance
  int   fault_address [$];
  int   fault_bit     [$];
  logic fault_value   [$];

  initial begin
    sram_fault_list_t faults;
    string here;
    here   = $sformatf("%m");
    faults = sram_faults();
    foreach (faults[i]) begin
      if (text_find(here, faults[i].path) >= 0) begin
        fault_address.push_back(faults[i].address);
        fault_bit.push_back(faults[i].bit_index);
        fault_value.push_back(faults[i].value);
        sram_fault_matches++;
      end
    end
  end

  // Stuck address bits of this instance, from
  // +sram_address_fault=PATH:BIT:VALUE[,PATH:BIT:VALUE...]. Each entry that
  // an instance takes also counts in sram_fault_matches.
  int   address_fault_bit   [$];
  logic address_fault_value [$];

  initial begin
    string text;
    string here;
    string fields [3];
    int    field;
    int    start;
    here = $sformatf("%m");
    if ($value$plusargs("sram_address_fault=%s", text)) begin
      text  = {text, ","};
      field = 0;
      start = 0;
      for (int i = 0; i < text.len(); i++) begin
        if (text.getc(i) == ":" || text.getc(i) == ",") begin
          if (field < 3) begin
            fields[field] = text.substr(start, i - 1);
          end
          field++;
          start = i + 1;
        end
        if (text.getc(i) == ",") begin
          if (field != 3) begin
            $display("BENCH FAIL +sram_address_fault entry does not read PATH:BIT:VALUE");
          end else if (text_find(here, fields[0]) >= 0) begin
            address_fault_bit.push_back(fields[1].atoi());
            address_fault_value.push_back(1'(fields[2].atoi()));
            sram_fault_matches++;
          end
          field = 0;
        end
      end
    end
  end

  // Word that the decoder selects: the address with its stuck bits forced
  function automatic logic [7:0] decoded(input logic [7:0] address);
    logic [7:0] row;
    row = address;
    if (sram_faults_on) begin
      foreach (address_fault_bit[i]) begin
        row[address_fault_bit[i]] = address_fault_value[i];
      end
    end
    return row;
  endfunction

  function automatic logic [127:0] read_word(input logic [7:0] address);
    logic [127:0] word;
    word = mem[address];
    if (sram_faults_on) begin
      foreach (fault_address[i]) begin
        if (fault_address[i] == int'(address)) begin
          word[fault_bit[i]] = fault_value[i];
        end
      end
    end
    return word;
  endfunction

  // A write replaces the word, where the kit's own model ORs it into the old one
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[decoded(addr_in)] <= wd_in;
      end
      rd_out <= read_word(decoded(addr_in));
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
