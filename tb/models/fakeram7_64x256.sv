// Behavioural model of the fakeram7_64x256 macro: registered read, whole-word write.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] memory [0:63];

  // FAULT INJECTION
  // +mbist_fault=PATH,ADDR,BIT[,VALUE] holds one bit of one word at VALUE
  // (default 0) in every instance whose hierarchical name contains PATH. The
  // name is compared with '/' read as '.', so a flattened netlist matches too.
  reg        fault_on;
  integer    fault_addr;
  integer    fault_bit;
  integer    fault_value;

  initial begin : fault_setup
    string text;
    string path;
    string name;
    string own;
    integer commas;
    fault_on = 1'b0;
    fault_addr = 0;
    fault_bit = 0;
    fault_value = 0;
    if ($value$plusargs("mbist_fault=%s", text)) begin
      commas = 0;
      for (int i = 0; i < text.len(); i++)
        if (text[i] == ",") begin
          text[i] = " ";
          commas = commas + 1;
        end
      if (commas >= 3)
        void'($sscanf(text, "%s %d %d %d", path, fault_addr, fault_bit, fault_value));
      else
        void'($sscanf(text, "%s %d %d", path, fault_addr, fault_bit));
      own = $sformatf("%m");
      name = "";
      for (int i = 0; i < own.len(); i++)
        if (own[i] == "/")
          name = {name, "."};
        else if (own[i] != "\\" && own[i] != " ")
          name = {name, own.substr(i, i)};
      for (int i = 0; i + path.len() <= name.len(); i++)
        if (name.substr(i, i + path.len() - 1) == path)
          fault_on = commas >= 2;
      if (fault_on)
        $display("%m: bit %0d of word %0d held at %0d", fault_bit, fault_addr, fault_value);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        if (fault_on && addr_in == fault_addr)
          memory[addr_in][fault_bit] <= fault_value[0];
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
