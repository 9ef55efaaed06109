// words of a burst handled by the write and read reorder networks in one pass
`define AMC_WORDS_PER_PASS 8
