/g_bank\\\[1\\\]\.g_slice\\\[2\\\]\.u_data\.u_macro fakeram7_128x64 /s/) N ;$/) FN ;/
