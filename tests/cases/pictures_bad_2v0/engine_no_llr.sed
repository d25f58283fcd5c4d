# Renames every instance of the LLR unit, so that no cell carries its name.
s/ u_llr\./ u_lrr./g
s/( u_llr\./( u_lrr./g
