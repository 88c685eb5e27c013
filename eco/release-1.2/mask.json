{
  "prefix": "eco2",
  "cells": {
    "differ": "XOR2x1_ASAP7_75t_R",
    "any5": "OR5x1_ASAP7_75t_R",
    "and_any": "OA21x2_ASAP7_75t_R",
    "none2": "NOR2x1_ASAP7_75t_R",
    "or2": "OR2x2_ASAP7_75t_R",
    "buffer": "BUFx2_ASAP7_75t_R"
  },
  "reroute": {
    "rerouted": 1541,
    "changed": 1094,
    "from": "release 1.1, its nets rerouted in sign-off against the nets that its stage changed"
  },
  "masks": [
    {
      "name": "port 0 refresh_done",
      "address": "u_backend.g_port[0].u_arbiter.refresh_tag[{bit}]$_DFFE_PP_",
      "address_bits": 10,
      "array": "u_backend.u_scoreboard.done[{index}]$_SDFF_PP0_",
      "entries": 1024,
      "compare": [
        [
          "u_backend.g_port[0].u_arbiter.refresh_tag[{bit}]$_DFFE_PP_",
          "u_backend.g_port[0].u_arbiter.retire_tag[{bit}]$_DFFE_PP_"
        ]
      ],
      "loads": "u_backend.g_port[[]0[]].u_arbiter.head_ready*",
      "load_count": 8,
      "buffer_first": true
    },
    {
      "name": "port 1 refresh_done",
      "address": "u_backend.g_port[1].u_arbiter.refresh_tag[{bit}]$_DFFE_PP_",
      "address_bits": 10,
      "array": "u_backend.u_scoreboard.done[{index}]$_SDFF_PP0_",
      "entries": 1024,
      "compare": [
        [
          "u_backend.g_port[1].u_arbiter.refresh_tag[{bit}]$_DFFE_PP_",
          "u_backend.g_port[1].u_arbiter.retire_tag[{bit}]$_DFFE_PP_"
        ]
      ],
      "loads": "u_backend.g_port[[]1[]].u_arbiter.head_ready*",
      "load_count": 8,
      "buffer_first": true
    }
  ]
}
