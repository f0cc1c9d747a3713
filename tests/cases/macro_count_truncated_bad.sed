# the log cut inside macro 4's pin states, where a run stopped while writing it would end
/^POWER macro 4 men_wen_ren /{
s/ 010 .*//
q
}
