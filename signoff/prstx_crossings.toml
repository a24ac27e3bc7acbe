# crossings of the top, by clock domain and port

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, cleared at once into the reset control's two-flop synchronizer on clk_core and into the APB side's on pclk, and released on each one's second edge"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, cleared at once into the APB registers' two-flop synchronizer on pclk and released on its second edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "configuration and read request from the APB side, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_config.fetch"]
reason = "acknowledge and fetch request from the core side, levels held until the APB side answers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.operation", "u_apb.word_address", "u_apb.value", "u_apb.fcw", "u_apb.phase", "u_apb.delay",
        "u_apb.gain", "u_apb.lane_enable", "u_apb.loop_enable", "u_apb.loop_gain", "u_apb.loop_delay",
        "u_apb.observe", "u_apb.run_lead", "u_apb.run_length", "u_apb.window_length"]
reason = "request fields (operation, word address, value), set with the request and held until the acknowledge is back, except that an APB reset can clear them on any pclk edge; configuration words, which keep their values through an APB reset, take the reset values on the edge that raises the push of them and change by a configuration write only while no request is in flight; the core side takes the request fields on the edge before it stages the request and on the staging edge and acts only when both takes agree, and copies the configuration, which then holds, one edge after that decision"

[[crossing]]
scheme = "qualified"
from = ["u_config.answer", "u_config.answer_valid"]
reason = "read-back word and its valid flag, set with the acknowledge and held until the request falls, except that a core reset can clear them on any clk_core edge; the APB side takes them on the edge before it sees the synchronized acknowledge and on the edge that sees it, and answers only when both takes are valid and equal"
