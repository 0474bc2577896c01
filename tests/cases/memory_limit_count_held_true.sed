# The memory count compare held true when rename holds no load, a bad input of the memory limit proof for the alias
# table (sign-off's control mutant 100 of release 3.2)
s/: (memory_count < 4'(MEMORY_RESULT_LIMIT) || memory_free);$/: (1'b1 || memory_free);/
