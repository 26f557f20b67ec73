# deliberate bad input: one row of the cell table removed, so that the rows no longer add up to the total
/AO221x1_ASAP7_75t_R$/d
