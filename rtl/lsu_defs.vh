// Shared sizes of both levels

// load-queue and store-queue depth of a bank, accepted range 16 to 32; 16 comes
// nearest the planned 107,000 cells (trial synthesis in the runs table)
localparam integer LSU_ENTRIES = 16;

localparam integer SEQ_BITS = 8;
localparam integer REG_BITS = 5;
localparam integer LINE_BITS = 34;
localparam integer BEAT_BITS = 128;
localparam integer VREG_BITS = 256;
localparam integer VA_BITS = 48;
localparam integer PA_BITS = 40;
localparam integer TAG_BITS = 8;

// operation table and the span of live sequence numbers
localparam integer OP_SLOTS = 64;

// fault causes
localparam [1:0] CAUSE_TLB = 2'd0;
localparam [1:0] CAUSE_L1_ERROR = 2'd1;
localparam [1:0] CAUSE_ORDER = 2'd2;
localparam [1:0] CAUSE_WRITE_ERROR = 2'd3;
