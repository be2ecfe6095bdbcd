include = "signoff/rss.toml"
name = "rss_mutants"

[[mutants.keep]]
module = "rss_grant"
reason = "the mutated netlist that sign-off writes for the grant unit does not build, so this stand-in judges mutants in every other module until the command is mended"
