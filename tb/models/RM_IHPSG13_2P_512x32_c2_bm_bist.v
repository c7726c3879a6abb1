// Two-port 512x32 SRAM simulation model

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM,
    B_CLK,
    B_MEN,
    B_WEN,
    B_REN,
    B_ADDR,
    B_DIN,
    B_DLY,
    B_DOUT,
    B_BM,
    B_BIST_CLK,
    B_BIST_EN,
    B_BIST_MEN,
    B_BIST_WEN,
    B_BIST_REN,
    B_BIST_ADDR,
    B_BIST_DIN,
    B_BIST_BM
);

    input A_CLK;
    input A_MEN;
    input A_WEN;
    input A_REN;
    input [8:0] A_ADDR;
    input [31:0] A_DIN;
    input A_DLY;
    output [31:0] A_DOUT;
    input [31:0] A_BM;
    input A_BIST_CLK;
    input A_BIST_EN;
    input A_BIST_MEN;
    input A_BIST_WEN;
    input A_BIST_REN;
    input [8:0] A_BIST_ADDR;
    input [31:0] A_BIST_DIN;
    input [31:0] A_BIST_BM;
    input B_CLK;
    input B_MEN;
    input B_WEN;
    input B_REN;
    input [8:0] B_ADDR;
    input [31:0] B_DIN;
    input B_DLY;
    output [31:0] B_DOUT;
    input [31:0] B_BM;
    input B_BIST_CLK;
    input B_BIST_EN;
    input B_BIST_MEN;
    input B_BIST_WEN;
    input B_BIST_REN;
    input [8:0] B_BIST_ADDR;
    input [31:0] B_BIST_DIN;
    input [31:0] B_BIST_BM;

    // The kit's model returns the old word when one port reads an address that the other port writes
    // on the same edge. The silicon gives no defined result, so this model returns the new word XOR
    // this pattern, which makes a missing forward visible.
    localparam [31:0] COLLISION = 32'hA5A5_A5A5;

    reg [31:0] memory [0:511];
    reg [31:0] a_dout_q;
    reg [31:0] b_dout_q;

    // Planted cell fault for BIST runs
    // +sram_fault=NAME picks the instance by the name that MBIST_STATUS gives it (pix0 to dir, or
    // bankK). +fault_word and +fault_bit name the cell. +fault_stuck=V holds the cell at V, and
    // +fault_victim=U instead makes every 0 to 1 write of the cell invert the same bit of word U.
    reg [8*128-1:0] instance_path;
    reg [8*16-1:0]  fault_name;
    reg [8*16-1:0]  fault_key;
    reg             fault_stuck_on;
    reg             fault_coupled;
    integer         fault_word;
    integer         fault_bit;
    integer         fault_stuck;
    integer         fault_victim;

    function contains;
        input [8*128-1:0] text;
        input [8*16-1:0]  key;
        integer length;
        integer start;
        integer index;
        reg     found;
        begin
            length = 0;
            for (index = 0; index < 16; index = index + 1) begin
                if (key[8*index +: 8] != 8'h00) length = index + 1;
            end
            contains = 1'b0;
            for (start = 0; start + length <= 128; start = start + 1) begin
                found = length > 0;
                for (index = 0; index < length; index = index + 1) begin
                    if (text[8*(start + index) +: 8] != key[8*index +: 8]) found = 1'b0;
                end
                if (found) contains = 1'b1;
            end
        end
    endfunction

    initial begin
        fault_stuck_on = 1'b0;
        fault_coupled = 1'b0;
        $sformat(instance_path, "%m");
        if ($value$plusargs("sram_fault=%s", fault_name)) begin
            // bank K stands as g_bank[K] in the instance name
            fault_key = fault_name;
            if (fault_name[8*16-1:8*5] == 0 && fault_name[8*5-1:8] == "bank" && fault_name[7:0] >= "0" &&
                fault_name[7:0] <= "9") begin
                fault_key = {"bank[", fault_name[7:0], "]"};
            end
            if (contains(instance_path, fault_key)) begin
                if (!$value$plusargs("fault_word=%d", fault_word)) fault_word = -1;
                if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = -1;
                if (!$value$plusargs("fault_stuck=%d", fault_stuck)) fault_stuck = -1;
                if (!$value$plusargs("fault_victim=%d", fault_victim)) fault_victim = -1;
                fault_stuck_on = fault_stuck == 0 || fault_stuck == 1;
                fault_coupled = !fault_stuck_on && fault_victim >= 0 && fault_victim < 512 && fault_victim != fault_word;
                if (fault_word < 0 || fault_word > 511 || fault_bit < 0 || fault_bit > 31 ||
                    !(fault_stuck_on || fault_coupled)) begin
                    $display("SRAM fault: %m: +fault_word, +fault_bit and +fault_stuck or +fault_victim are needed");
                    fault_stuck_on = 1'b0;
                    fault_coupled = 1'b0;
                end else if (fault_stuck_on) begin
                    $display("SRAM fault: %m: word %0d bit %0d stuck at %0d", fault_word, fault_bit, fault_stuck);
                end else begin
                    $display("SRAM fault: %m: a rising write of word %0d bit %0d inverts word %0d", fault_word,
                             fault_bit, fault_victim);
                end
            end
        end
    end

    function [31:0] stored;
        input [8:0]  address;
        input [31:0] word;
        begin
            stored = word;
            if (fault_stuck_on && address == fault_word) stored[fault_bit] = fault_stuck[0];
        end
    endfunction

    // select functional or BIST pins
    wire        a_clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        a_men     = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        a_wen     = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        a_ren     = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [8:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_din     = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] a_bm      = A_BIST_EN ? A_BIST_BM : A_BM;

    wire        b_clock   = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire        b_men     = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire        b_wen     = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire        b_ren     = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [8:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_din     = B_BIST_EN ? B_BIST_DIN : B_DIN;
    wire [31:0] b_bm      = B_BIST_EN ? B_BIST_BM : B_BM;

    // decode accesses
    wire        a_write   = a_men & a_wen;
    wire        a_read    = a_men & a_ren & ~a_wen;
    wire        b_write   = b_men & b_wen;
    wire        b_read    = b_men & b_ren & ~b_wen;
    wire        same      = a_address == b_address;
    wire [31:0] a_word    = (memory[a_address] & ~a_bm) | (a_din & a_bm);
    wire [31:0] b_word    = (memory[b_address] & ~b_bm) | (b_din & b_bm);
    wire        a_couples = fault_coupled && (a_address == fault_word) && !memory[a_address][fault_bit] &&
                            a_word[fault_bit];
    wire        b_couples = fault_coupled && (b_address == fault_word) && !memory[b_address][fault_bit] &&
                            b_word[fault_bit];

    // Both ports are expected on one clock net, so the other port's pins at this edge belong to the
    // same cycle.
    always @(posedge a_clock) begin
        if (a_write) begin
            if (b_write && same) begin
                memory[a_address] <= stored(a_address, a_word ^ b_word ^ COLLISION);
            end else begin
                memory[a_address] <= stored(a_address, a_word);
            end
            if (a_couples) begin
                memory[fault_victim] <= memory[fault_victim] ^ ({31'd0, 1'b1} << fault_bit);
            end
            if (a_ren) begin
                a_dout_q <= a_word;
            end
        end else if (a_read) begin
            if (b_write && same) begin
                a_dout_q <= b_word ^ COLLISION;
            end else begin
                a_dout_q <= stored(a_address, memory[a_address]);
            end
        end
    end

    // port B, the mirror of port A
    always @(posedge b_clock) begin
        if (b_write) begin
            if (!(a_write && same)) begin
                memory[b_address] <= stored(b_address, b_word);
            end
            if (b_couples) begin
                memory[fault_victim] <= memory[fault_victim] ^ ({31'd0, 1'b1} << fault_bit);
            end
            if (b_ren) begin
                b_dout_q <= b_word;
            end
        end else if (b_read) begin
            if (a_write && same) begin
                b_dout_q <= a_word ^ COLLISION;
            end else begin
                b_dout_q <= stored(b_address, memory[b_address]);
            end
        end
    end

    assign A_DOUT = a_dout_q;
    assign B_DOUT = b_dout_q;

endmodule
