--- a/rtl/rrg.sv
+++ b/rtl/rrg.sv
@@ -155,6 +155,9 @@
   logic [2:0]               generation;
   logic                     tag_free_valid;
   logic [7:0]               tag_free_tag;
+  logic [7:0]               owner_tag;
+  logic [ENTRY_BITS-1:0]    owner_entry;
+  logic [2:0]               owner_generation;
 
   // CONTEXT PORT OF THE READ ISSUER
   logic                     issue_ctx_request;
@@ -352,6 +355,9 @@
     .tag_issuing_valid    (tag_issuing_valid),
     .tag_issuing          (tag_issuing),
     .generation           (generation),
+    .owner_tag            (owner_tag),
+    .owner_entry          (owner_entry),
+    .owner_generation     (owner_generation),
     .ecc_inject           (ecc_inject[3:2]),
     .ecc_inject_taken     (ecc_inject_tag_taken),
     .tag_corrected        (tag_corrected),
@@ -532,6 +538,9 @@
     .generation         (generation),
     .tag_free_valid     (tag_free_valid),
     .tag_free_tag       (tag_free_tag),
+    .owner_tag          (owner_tag),
+    .owner_entry        (owner_entry),
+    .owner_generation   (owner_generation),
     .rdreq_valid        (rdreq_valid),
     .rdreq_ready        (rdreq_ready),
     .rdreq_data         (rdreq_data),
--- a/rtl/rrg_cmp_ingress.sv
+++ b/rtl/rrg_cmp_ingress.sv
@@ -24,6 +24,9 @@
   input  logic                     tag_issuing_valid,
   input  logic [7:0]               tag_issuing,
   input  logic [2:0]               generation,
+  output logic [7:0]               owner_tag,          // tag of the completion in stage 1
+  input  logic [ENTRY_BITS-1:0]    owner_entry,        // entry that issued the read in owner_tag
+  input  logic [2:0]               owner_generation,   // generation of that read
   // ECC
   input  logic [1:0]               ecc_inject,         // flip bit 0, flip bits 0 and 1
   output logic                     ecc_inject_taken,
@@ -293,6 +296,7 @@
   logic                  s2_map_valid;
   logic [2:0]            s2_map_generation;
   logic [6:0]            s2_map_beats;
+  logic [2:0]            s2_owner_generation;
   logic                  s1_move;
 
   assign s1_move = !hold_control && valid[1] && sop[1];
@@ -308,7 +312,8 @@
       s2_double         <= map_double;
       s2_qp             <= map_word[TAG_QP_LSB +: 8];
       s2_psn            <= map_word[TAG_PSN_LSB +: 24];
-      s2_entry          <= map_word[TAG_ENTRY_LSB +: ENTRY_BITS];
+      s2_entry          <= owner_entry;
+      s2_owner_generation <= owner_generation;
       s2_map_generation <= map_word[TAG_GEN_LSB +: 3];
       s2_resend         <= map_word[TAG_RESEND_BIT];
       s2_map_valid      <= map_word[TAG_VALID_BIT];
@@ -317,14 +322,17 @@
   end
 
   // STAGE 2 CHECKS
-  // The completion belongs to the read in its tag when the tag is busy and the generations agree. With an
-  // uncorrectable word the generation is not known, and the busy tag is taken as the read's.
+  // The completion ends the read in its tag when the tag is busy and the completion's generation is the one
+  // kept for the tag in the owner flops. The read ends on the owner's entry. The tag map word decides only
+  // whether the completion is sent, so an uncorrectable word neither ends another read nor keeps its own open.
   assign s2_head      = valid[2] && sop[2];
   assign s2_beats     = s2_map_beats;
-  assign s2_ends_read = s2_busy && (s2_double || s2_map_generation == s2_generation);
+  assign s2_ends_read = s2_busy && (s2_owner_generation == s2_generation);
   assign s2_drop      = !s2_busy || !s2_current || s2_double || s2_error || !s2_map_valid ||
                         (s2_map_generation != s2_generation) || (s2_map_beats != s2_side_beats);
 
+  assign owner_tag = s1_tag;
+
   assign s3_head  = valid[3] && sop[3];
   assign s4_head  = valid[4] && sop[4];
   assign s5_valid = valid[5];
--- a/rtl/rrg_read_issue.sv
+++ b/rtl/rrg_read_issue.sv
@@ -54,6 +54,9 @@
   output logic [2:0]               generation,
   input  logic                     tag_free_valid,
   input  logic [7:0]               tag_free_tag,
+  input  logic [7:0]               owner_tag,          // tag of the completion in ingress stage 1
+  output logic [ENTRY_BITS-1:0]    owner_entry,        // entry that issued the read in owner_tag
+  output logic [2:0]               owner_generation,   // generation of that read
   // READ REQUEST LINK
   output logic                     rdreq_valid,
   input  logic                     rdreq_ready,
@@ -524,6 +527,27 @@
     end
   end
 
+  // TAG OWNERS
+  // The entry and generation of each tag's read are kept in flops beside the busy flags, written with the tag
+  // map word. A completion ends its read by this copy alone, so that an error in the tag map word can neither
+  // end another entry's read nor keep a read from ending. The generation is kept as well because a
+  // register-port reset clears the current generation while reads are outstanding. The words have no reset:
+  // a tag is busy only after its word was written.
+  localparam int OWNER_BITS = $clog2(LR_ENTRIES);
+
+  logic [OWNER_BITS-1:0] owner [256];
+  logic [2:0]            issued_generation [256];
+
+  always_ff @(posedge clk) begin
+    if (tag_write_grant) begin
+      owner[r6_tag]             <= r6_entry[OWNER_BITS-1:0];
+      issued_generation[r6_tag] <= r6_generation;
+    end
+  end
+
+  assign owner_entry      = ENTRY_BITS'(owner[owner_tag]);
+  assign owner_generation = issued_generation[owner_tag];
+
   assign tag_busy          = busy;
   assign tag_spare_valid   = free_valid;
   assign tag_spare         = free_tag;
