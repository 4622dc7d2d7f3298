# Release 1.2's top, from run r19's build folder: sha256sum of each file, relative to the build folder.
64e0f91da5558fd4387aceaef1f47885c608463bc3975d56c3a74ffef0ebb2aa  mahlab_rx/finish.odb
18544bece306e6aa7af5b63672ece0413a57c38b809612bac7fc0feb50023264  mahlab_rx/finish.def
009a887164983cf9661239ffd5f4eff69cfd69342738f6426699d84a2d8048a4  mahlab_rx/finish.v
b41af1cf91968fedc277b8a3d9bcff9586a6872038f0ff0e874dfd7d9cfeada8  mahlab_rx/mahlab_rx_slow.spef
4a5cd8f925c2748df63f53a548e087060c0800dd52cad6f691924d2ede37684e  mahlab_rx/mahlab_rx_typ.spef
f391177c0027b8c86a6059b40c1c1558c654d0ab9a7c07fbc209a3cf7d2b1061  mahlab_rx/mahlab_rx_fast.spef
