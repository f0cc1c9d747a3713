# every write with A_REN high: each macro's clocks in state 110 moved to 111
/^POWER macro [0-6] men_wen_ren /s/ 110 \([0-9]*\) 111 0$/ 110 0 111 \1/
