# Takes the first scan input in the NETS section off its net, which breaks one chain.
0,/ SI ) /s/( [^()]* SI ) //
