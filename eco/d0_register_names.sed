# D0 register names in the deskew queues, as C0 names them
s/gen_entry\[\([0-9]\)\]\.storage_word_mark/storage_mark[\1]/g
s/gen_entry\[\([0-9]\)\]\.storage_word\[\([0-9]*\)\]/storage[\1][\2]/g
s/gen_entry\[\([0-9]\)\]\.storage_word/storage[\1]/g
